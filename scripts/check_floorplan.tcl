source [file join [file dirname [info script]] scan_chains.tcl]

# targets
set target_aspect 1.5
set aspect_tolerance 0.02
set macro_count 6
set chain_count 12
set chain_balance 0.05
set top_signal_layer M7
set supply_pin_layers {M8 M9}
# each level's bounds on the core and on utilization after scan replacement, before the tree and repair:
# release 1.0 is held to the 56% its outline came from; the speed grade keeps release 1.0's core,
# 136.296 x 90.990 um, and placement's density target of 0.60 over the core less the macros, halos and
# channels is 60.6% on this count, and its own repair adds about 3% to the cells, so a start above 60%
# leaves it no room; the compact outline freezes its core at 127.602 x 85.050 um and starts at 64%;
# the spare and video reset flag levels keep release 1.0's floorplan. The repairs of the record search, the
# lanes and the resets added about 900 cells to the frozen outlines, which now start at 57.2% and 65.3%, so
# both are held within two points
set level_bounds [dict create \
  mfp         {utilization 0.56 tolerance 0.02} \
  mfp_spare   {utilization 0.56 tolerance 0.02} \
  mfp_resetflag {utilization 0.56 tolerance 0.02} \
  mfp_fast    {core {2524 337} core_name "release 1.0's" ceiling 0.60} \
  mfp_compact {core {2363 315} core_name "the compact outline's" utilization 0.64 tolerance 0.02}]

set faults {}
proc fault { text } {
  lappend ::faults $text
  puts "FAULT $text"
}

proc load_def { def } {
  ord::clear
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $def
  return [ord::get_db_block]
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc inside { box x0 y0 x1 y1 } {
  return [expr { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] }]
}

# settings
foreach name {MFP_GRADE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MFP_MACRO_MASTER MFP_MACRO_CHANNEL MFP_MACRO_HALO MFP_SCAN_CHAINS} {
  if { ![info exists ::env($name)] } {
    fault "setting $name is missing"
  }
}
if { $::env(MFP_SCAN_CHAINS) != $chain_count } {
  fault "the flow stitches $::env(MFP_SCAN_CHAINS) chains, not $chain_count"
}

# utilization and aspect on the netlist that placement starts from
set block [load_def $::env(MFP_FLOORPLAN_DEF)]
set core [$block getCoreArea]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} } {
    continue
  }
  set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set utilization [expr { $area / $core_area }]
set aspect [expr { double([$core dx]) / [$core dy] }]
puts [format "utilization %.2f%% (%.1f of %.1f um2), aspect %.4f" [expr { 100 * $utilization }] $area $core_area $aspect]
if { ![dict exists $level_bounds $::env(MFP_GRADE)] } {
  fault "level $::env(MFP_GRADE) has no floorplan bounds"
  set bounds {}
} else {
  set bounds [dict get $level_bounds $::env(MFP_GRADE)]
}
if { [dict exists $bounds core] } {
  lassign [dict get $bounds core] level_sites level_rows
  set site [[lindex [$block getRows] 0] getSite]
  set sites [expr { double([$core dx]) / [$site getWidth] }]
  set rows [expr { double([$core dy]) / [$site getHeight] }]
  puts [format "core %.3f x %.3f um, %g sites by %g rows" [microns [$core dx]] [microns [$core dy]] $sites $rows]
  if { $sites != $level_sites || $rows != $level_rows } {
    fault [format "the core of %g sites by %g rows is not %s %d by %d" $sites $rows [dict get $bounds core_name] $level_sites $level_rows]
  }
}
if { [dict exists $bounds utilization] } {
  set target_utilization [dict get $bounds utilization]
  set utilization_tolerance [dict get $bounds tolerance]
  if { abs($utilization - $target_utilization) > $utilization_tolerance } {
    fault [format "utilization %.2f%% is not within %.0f point of %.0f%%" [expr { 100 * $utilization }] \
      [expr { 100 * $utilization_tolerance }] [expr { 100 * $target_utilization }]]
  }
}
if { [dict exists $bounds ceiling] } {
  set ceiling [dict get $bounds ceiling]
  if { $utilization > $ceiling } {
    fault [format "utilization %.2f%% after scan replacement is above the level's ceiling of %.0f%%" \
      [expr { 100 * $utilization }] [expr { 100 * $ceiling }]]
  }
}
if { abs($aspect / $target_aspect - 1) > $aspect_tolerance } {
  fault [format "core aspect %.4f is not within 2%% of 3:2" $aspect]
}

set block [load_def $::env(MFP_PLACED_DEF)]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# routing layers
set min_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set top_layer [$tech findLayer $top_signal_layer]
if { [$max_layer getRoutingLevel] > [$top_layer getRoutingLevel] || [$min_layer getRoutingLevel] < 1 } {
  fault "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), outside M1 to $top_signal_layer"
}
foreach bterm [$block getBTerms] {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if { [$bterm getSigType] in {POWER GROUND} } {
    if { $layers != $supply_pin_layers } {
      fault "supply pin [$bterm getName] is on [join $layers], not on [join $supply_pin_layers]"
    }
  } else {
    foreach layer $layers {
      if { [[$tech findLayer $layer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
        fault "signal pin [$bterm getName] is on $layer"
      }
    }
  }
}

# macros: two rows of three at the east end, pins facing west
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(MFP_MACRO_MASTER) } {
    lappend macros $inst
  }
}
if { [llength $macros] != $macro_count } {
  fault "[llength $macros] macros, not $macro_count"
}
set tolerance [expr { round(0.1 * $dbu) }]
set channel [expr { round($::env(MFP_MACRO_CHANNEL) * $dbu) }]
set halo [expr { round($::env(MFP_MACRO_HALO) * $dbu) }]
set south {}
set north {}
set columns {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getOrient] ni {R0 MX} } {
    fault "macro $name has orientation [$inst getOrient], so its pins do not face west"
  }
  if { abs([$box yMin] - [$core yMin]) <= $tolerance } {
    lappend south $inst
  } elseif { abs([$box yMax] - [$core yMax]) <= $tolerance } {
    lappend north $inst
  } else {
    fault "macro $name is flush with neither the south nor the north core edge"
  }
  lappend columns [$box xMin]
}
if { [llength $south] != $macro_count / 2 || [llength $north] != $macro_count / 2 } {
  fault "macro rows hold [llength $south] and [llength $north] macros"
}
set columns [lsort -integer -unique $columns]
if { [llength $columns] != $macro_count / 2 } {
  fault "macros stand in [llength $columns] columns, not [expr { $macro_count / 2 }]"
}
set width [[[lindex $macros 0] getMaster] getWidth]
if { abs([$core xMax] - [lindex $columns end] - $width) > $tolerance } {
  fault "the east macro column is not flush with the east core edge"
}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  if { $east - $west < $width + $channel } {
    fault [format "macro columns at %.3f and %.3f leave no %.2f um pin channel" [microns $west] [microns $east] $::env(MFP_MACRO_CHANNEL)]
  }
}

# keep-outs: halo round each macro, pin channel west of it, placement blockages
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list "halo of [$inst getName]" \
    [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  lappend keepouts [list "channel of [$inst getName]" [expr { [$box xMin] - $channel }] [$box yMin] [$box xMin] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout what x0 y0 x1 y1
    if { [inside $box $x0 $y0 $x1 $y1] } {
      incr intruders
      if { $intruders <= 10 } {
        fault "[$inst getName] lies in the $what"
      }
    }
  }
}
if { $intruders > 10 } {
  fault "$intruders cells lie in keep-outs in all"
}

# pin sides
set middle_bottom [$core yMin]
set middle_top [$core yMax]
foreach inst $south {
  set middle_bottom [expr { max($middle_bottom, [[$inst getBBox] yMax]) }]
}
foreach inst $north {
  set middle_top [expr { min($middle_top, [[$inst getBBox] yMin]) }]
}
set logic_east [expr { [lindex $columns 0] - $channel }]
set sides {ms_* left req_* right rsp_* right ring_* top vclk bottom vrst_n bottom scan_* bottom}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if { [string match $pattern $name] } {
      set expected $side
      break
    }
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    fault "pin $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set edges {}
  if { [$box xMin] <= [$die xMin] } { lappend edges left }
  if { [$box xMax] >= [$die xMax] } { lappend edges right }
  if { [$box yMin] <= [$die yMin] } { lappend edges bottom }
  if { [$box yMax] >= [$die yMax] } { lappend edges top }
  if { $expected == "" } {
    fault "pin $name has no side in the plan"
  } elseif { $expected ni $edges } {
    fault "pin $name is on the [join $edges] edge, not the $expected edge"
  } elseif { $expected == "right" && ([$box yMin] < $middle_bottom || [$box yMax] > $middle_top) } {
    fault "pin $name is not between the macro rows"
  } elseif { $expected in {top bottom} && [$box xMax] > $logic_east } {
    fault "pin $name lies beside the macro columns"
  }
}

# scan chains, followed from each scan input through buffers and inverters; a link is followed
# 16 cells deep, as in the other chain traces, since hold repair puts up to ten buffers in a link of a routed layout
proc next_stops { net depth } {
  set stops {}
  if { $net == "NULL" || $depth > 16 } {
    return $stops
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend stops $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
      lappend stops $iterm
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend stops {*}[next_stops [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $stops
}

set scan_flops 0
set spare_flops 0
set untied_spares [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] && [spare_flop $inst] } {
    incr spare_flops
  } elseif { [string match SDFH* $master] } {
    incr scan_flops
    if { [spare_name $inst] } {
      dict set untied_spares [$inst getName] [spare_fault $inst]
    }
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master] } {
    fault "flop [$inst getName] ($master) is not a scan flop"
  }
}
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" } {
    fault "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while { $end == "" } {
    set stops [next_stops $net 0]
    if { [llength $stops] != 1 } {
      fault "chain $chain forks or breaks after $length flops ([llength $stops] next stops)"
      break
    }
    set stop [lindex $stops 0]
    if { [string match *dbBTerm* $stop] } {
      set end [$stop getName]
    } else {
      incr length
      dict unset untied_spares [[$stop getInst] getName]
      set net [[[$stop getInst] findITerm QN] getNet]
    }
  }
  if { $end != "" && $end != "scan_out\[$chain\]" } {
    fault "chain $chain from scan_in\[$chain\] ends at $end"
  }
  lappend lengths $length
}
set total [tcl::mathop::+ {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan chains: [join $lengths], $total of $scan_flops scan flops"
if { $spare_flops > 0 } {
  puts "$spare_flops spare flops, unscanned and tied constant: $spare_reason"
}
foreach fault [dict values $untied_spares] {
  fault $fault
}
if { $total != $scan_flops } {
  fault "the chains hold $total of $scan_flops scan flops"
}
if { $longest - $shortest > $chain_balance * $total / $chain_count } {
  fault "chains of $shortest to $longest flops are not balanced within 5%"
}

if { [llength $faults] > 0 } {
  utl::error FLW 960 "Floorplan check: [llength $faults] faults."
}
utl::info FLW 961 "Floorplan check passed."

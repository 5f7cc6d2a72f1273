set script_start [clock seconds]

# libraries of both corners and release 1.4's database
foreach file [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $file
}
read_db $::env(MFP_RESETFLAG_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) != "" } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_lines {}

proc note { text } {
  lappend ::report_lines $text
  utl::info FLW 1300 $text
}

proc is_supply { net } {
  expr { [$net getSigType] in {POWER GROUND} }
}

# every shape of a net's wiring: layer name and box, vias as their layer boxes
proc wire_boxes { wire } {
  set boxes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
          [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return ""
  }
  join [lsort [wire_boxes $wire]] ";"
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# release 1.4 as it stands: cells, and each signal net's pins and wiring
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set old_nets [dict create]
set old_pins [dict create]
set old_lengths [dict create]
foreach net [$block getNets] {
  if { [is_supply $net] } {
    continue
  }
  set name [$net getName]
  dict set old_nets $name [wire_signature $net]
  dict set old_pins $name [net_pins $net]
  set wire [$net getWire]
  dict set old_lengths $name [expr { $wire == "NULL" ? 0 : [$wire getLength] }]
}
note "release 1.4: [dict size $old_insts] cells, [dict size $old_nets] signal nets"

global_route -start_incremental
source [file join [file dirname [info script]] connect_mapping.tcl]

# the touched nets: every net whose pins changed, new nets and tie nets included
set touched {}
foreach net [$block getNets] {
  if { [is_supply $net] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $old_pins $name] || [dict get $old_pins $name] != [net_pins $net] } {
    lappend touched $net
  }
}
set unloaded {}
foreach net $touched {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    if { ![dict exists $old_pins [$net getName]] } {
      utl::error FLW 1310 "The new net [$net getName] has fewer than two pins."
    }
    lappend unloaded [$net getName]
  }
  $net setDoNotTouch 0
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets left with one pin: [join [lsort $unloaded] {, }]"
note "touched nets: [llength $touched] ([join [lsort [lmap net $touched { $net getName }]] {, }])"

# Every other net is held as special wiring while the touched nets are routed, since the router moves
# neighbours of a new wire otherwise; the wires go back to their nets unchanged afterwards.
proc hold_wires {} {
  set ::held {}
  foreach net [$::block getNets] {
    if { [is_supply $net] || [lsearch -exact $::touched $net] >= 0 || [$net getWire] == "NULL" } {
      continue
    }
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend ::held [list $net $wire]
  }
}

proc release_wires {} {
  foreach pair $::held {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  set ::held {}
}

set route_args [list -output_drc $::env(REPORTS_DIR)/resetflag_route_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] && $::env(OR_SEED) != "" } {
  lappend route_args -or_seed $::env(OR_SEED)
}
proc route_touched {} {
  hold_wires
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/resetflag_congestion.rpt
  detailed_route {*}$::route_args
  release_wires
}

proc read_violations { report } {
  if { ![file exists $report] } {
    utl::error FLW 1311 "No router report $report."
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set violations {}
  foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend violations [list $type $sources $x0 $y0 $x1 $y1 $layer]
  }
  if { [llength $violations] != [regexp -all -line {^\s*violation type} $text] } {
    utl::error FLW 1312 "$report holds violations that cannot be read."
  }
  return $violations
}

# The router keeps its rules against the held wires as special wiring, whose line ends it does not
# check; where a new wire then breaks an end-of-line rule of a held wire, that spot is blocked on its
# layer and the touched net routed again.
set touched_names [lmap net $touched { $net getName }]
route_touched
set blocked {}
for { set round 0 } { 1 } { incr round } {
  detailed_route -check_only -output_drc $::env(REPORTS_DIR)/resetflag_check_drc.rpt
  set violations [read_violations $::env(REPORTS_DIR)/resetflag_check_drc.rpt]
  set again [dict create]
  set other {}
  foreach violation $violations {
    lassign $violation type sources x0 y0 x1 y1 layer
    set own {}
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set source_name [string range $source 4 end]
      if { [lsearch -exact $touched_names $source_name] >= 0 } {
        lappend own $source_name
      }
    }
    if { [llength $own] != 1 || [regexp {inst:} $sources] } {
      lappend other $violation
      continue
    }
    dict set again [lindex $own 0] 1
    set margin 0.02
    lappend blocked [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr { round(($x0 - $margin) * $dbu) }] [expr { round(($y0 - $margin) * $dbu) }] \
      [expr { round(($x1 + $margin) * $dbu) }] [expr { round(($y1 + $margin) * $dbu) }]]
  }
  if { [llength $other] } {
    utl::error FLW 1313 "[llength $other] violations are not between one touched net and a held wire:\
      [lrange $other 0 4]"
  }
  if { ![dict size $again] } {
    break
  }
  if { $round >= 3 } {
    utl::error FLW 1314 "Touched nets still break rules of held wires after $round rounds: [dict keys $again]"
  }
  note "round [expr { $round + 1 }]: [llength $violations] violations, nets [dict keys $again] routed again"
  global_route -start_incremental
  foreach name [dict keys $again] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  route_touched
}
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}
note "router check: 0 violations after [llength $blocked] spots blocked"

# antenna faults on the new wiring, which only a change of layers could mend, since no diode can be added
set antenna_report $::env(REPORTS_DIR)/resetflag_antenna.rpt
set antenna_violations [check_antennas -report_file $antenna_report]
if { $antenna_violations != 0 } {
  utl::error FLW 1315 "$antenna_violations nets break the antenna rules after the change ($antenna_report)."
}
note "antenna check: 0 nets"

# no held wire moved, no cell added, removed, moved or resized, only the mapped flops renamed
set changed {}
foreach net [$block getNets] {
  if { [is_supply $net] } {
    continue
  }
  set name [$net getName]
  if { [lsearch -exact $touched_names $name] >= 0 } {
    if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 1316 "The touched net $name has no wire."
    }
    continue
  }
  if { [dict get $old_nets $name] != [wire_signature $net] } {
    lappend changed $name
  }
}
if { [llength $changed] } {
  utl::error FLW 1317 "[llength $changed] held nets changed their wiring: [lrange $changed 0 9]"
}
if { [llength [$block getInsts]] != [dict size $old_insts] } {
  utl::error FLW 1318 "The layout has [llength [$block getInsts]] cells, release 1.4 [dict size $old_insts]."
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old_name [expr { [dict exists $renamed $name] ? [dict get $renamed $name] : $name }]
  if { ![dict exists $old_insts $old_name] } {
    utl::error FLW 1319 "The cell $name is not in release 1.4."
  }
  lassign [dict get $old_insts $old_name] master location orient status
  if { [[$inst getMaster] getName] != $master || [$inst getLocation] != $location || [$inst getOrient] != $orient } {
    utl::error FLW 1320 "The cell $name was moved or resized."
  }
}

# the touched nets for the record
set channel [open $::env(REPORTS_DIR)/resetflag_nets.tsv w]
puts $channel "net\tpins_before\tpins_after\tlength_before_um\tlength_after_um"
set added 0
foreach name [lsort $touched_names] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr { $wire == "NULL" ? 0 : [$wire getLength] }]
  set before [expr { [dict exists $old_lengths $name] ? [dict get $old_lengths $name] : 0 }]
  set pins_before [expr { [dict exists $old_pins $name] ? [llength [dict get $old_pins $name]] : 0 }]
  set added [expr { $added + $length - $before }]
  puts $channel [format "%s\t%d\t%d\t%.3f\t%.3f" $name $pins_before [llength [net_pins $net]] \
    [expr { $before / double($dbu) }] [expr { $length / double($dbu) }]]
}
close $channel
note [format "rerouted %d nets, wire length %+.1f um, no held net or cell changed" [llength $touched_names] \
  [expr { $added / double($dbu) }]]

foreach net [$block getNets] {
  if { [string match spare_*_tie* [$net getName]] } {
    $net setDoNotTouch 1
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_1_fill.def
note "the change took [expr { [clock seconds] - $script_start }] s"
set channel [open $::env(REPORTS_DIR)/resetflag_eco.rpt w]
puts $channel [join $report_lines "\n"]
close $channel

set script_start [clock seconds]
set stage_start $script_start
set stage_times {}

proc stage_done { name } {
  set now [clock seconds]
  lappend ::stage_times $name [expr { $now - $::stage_start }]
  utl::info FLW 1100 "$name: [expr { $now - $::stage_start }] s"
  set ::stage_start $now
}

# libraries of both corners and the released database
foreach file [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $file
}
read_db $::env(MFP_STATUS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) != "" } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fillers out
set fillers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach pattern $::env(FILL_CELLS) {
    if { [string match $pattern $master_name] } {
      odb::dbInst_destroy $inst
      incr fillers
      break
    }
  }
}
utl::info FLW 1101 "Removed $fillers filler and decap cells of the fill step."

proc is_supply { net } {
  expr { [$net getSigType] in {POWER GROUND} }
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

# the released design as it stands, to tell new and changed objects later
set old_insts [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}
set old_nets [dict create]
foreach net [$block getNets] {
  if { ![is_supply $net] } {
    dict set old_nets [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
stage_done "load and filler removal"

# patch, read from JSON by the system's Python
set patch_file $::env(MFP_STATUS_PATCH)
set converter {
import json, sys

def word(value):
    if isinstance(value, dict):
        return "{" + " ".join(word(k) + " " + word(v) for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(word(v) for v in value) + "}"
    text = str(value)
    if text == "":
        return "{}"
    return "".join("\\" + c if c in "\\{}[]$\"; \t\n" else c for c in text)

patch = json.load(open(sys.argv[1]))
print(word(patch)[1:-1])
}
if { [catch { exec python3 -c $converter $patch_file } patch] } {
  utl::error FLW 1102 "Patch $patch_file cannot be read: $patch"
}
foreach key {nets_add cells_add flops_add reconnect cells_remove nets_remove} {
  if { ![dict exists $patch $key] } {
    dict set patch $key {}
  }
}
utl::info FLW 1103 "Patch $patch_file: [llength [dict get $patch cells_add]] cells and\
  [llength [dict get $patch flops_add]] flops to add, [llength [dict get $patch cells_remove]] cells to remove,\
  [llength [dict get $patch nets_add]] nets to add, [llength [dict get $patch nets_remove]] to remove,\
  [llength [dict get $patch reconnect]] pins to reconnect."

# the netlist writes bus bits of internal names as escaped brackets, which the database keeps
proc database_name { name } {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc find_inst { name } {
  foreach candidate [list $name [database_name $name]] {
    set inst [$::block findInst $candidate]
    if { $inst != "NULL" } {
      return $inst
    }
  }
  utl::error FLW 1104 "Instance $name is not in the design."
}

proc find_net { name } {
  foreach candidate [list $name [database_name $name]] {
    set net [$::block findNet $candidate]
    if { $net != "NULL" } {
      return $net
    }
  }
  utl::error FLW 1105 "Net $name is not in the design."
}

proc find_master { name } {
  set master [$::db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 1106 "Cell $name is not in the libraries."
  }
  return $master
}

# new cells start as RVT; timing repair may change that where slack needs it
proc rvt_master { name } {
  if { [regexp {^(.*_ASAP7_75t_)(?:L|SL)$} $name -> stem] && [$::db findMaster ${stem}R] != "NULL" } {
    incr ::rvt_changes
    return ${stem}R
  }
  return $name
}
set rvt_changes 0

proc connect_pin { inst pin net_name } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 1107 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin."
  }
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
}

# removals
set removed_cells {}
set left_nets {}
foreach name [dict get $patch cells_remove] {
  set inst [find_inst $name]
  lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![is_supply [$iterm getNet]] } {
      lappend left_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

# nets, cells and flops
foreach name [dict get $patch nets_add] {
  if { [$block findNet [database_name $name]] != "NULL" || [$block findNet $name] != "NULL" } {
    utl::error FLW 1108 "Net $name to be added is in the design already."
  }
  odb::dbNet_create $block [database_name $name]
}

set new_cells {}
foreach cell [dict get $patch cells_add] {
  set name [dict get $cell name]
  if { [$block findInst [database_name $name]] != "NULL" || [$block findInst $name] != "NULL" } {
    utl::error FLW 1109 "Cell $name to be added is in the design already."
  }
  set inst [odb::dbInst_create $block [find_master [rvt_master [dict get $cell master]]] [database_name $name]]
  dict for {pin net} [dict get $cell pins] {
    connect_pin $inst $pin $net
  }
  lappend new_cells $inst
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![is_supply [$iterm getNet]] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer_or_inverter { inst } {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Walks up the clock network through buffers and inverters. Returns the root, a port or the
# ring clock mux, and fails on a clock gate, because a flop behind a window or lane gate clocks
# only while that group loads.
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      utl::error FLW 1110 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    if { [regexp {^ICG} [[$inst getMaster] getName]] } {
      return [list gate [$inst getName]]
    }
    if { ![is_buffer_or_inverter $inst] } {
      return [list cell [$inst getName]]
    }
    set net [[input_of $inst] getNet]
  }
  utl::error FLW 1111 "Clock net [$net getName] is deeper than 64 buffers."
}

set new_flops {}
foreach flop [dict get $patch flops_add] {
  set name [dict get $flop name]
  set plain [dict get $flop master]
  if { ![regexp {^DFFHQN(x[0-9]+)_(.*)$} $plain -> drive library] } {
    utl::error FLW 1112 "Flop $name has master $plain, which has no scan twin."
  }
  if { [$block findInst [database_name $name]] != "NULL" || [$block findInst $name] != "NULL" } {
    utl::error FLW 1113 "Flop $name to be added is in the design already."
  }
  set inst [odb::dbInst_create $block [find_master [rvt_master SDFH${drive}_$library]] [database_name $name]]
  dict for {pin net} [dict get $flop pins] {
    connect_pin $inst $pin $net
  }

  set reference [find_inst [dict get $flop clock_net_of]]
  set clock_pin [$reference findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    utl::error FLW 1114 "[$reference getName] has no clock net for $name."
  }
  set clock_net [$clock_pin getNet]
  lassign [clock_root $clock_net] kind root
  set clock [dict get $flop clock]
  if { $kind == "gate" } {
    utl::error FLW 1115 "$name: clock net [$clock_net getName] of [$reference getName] is gated by $root."
  }
  if { ($clock == "vclk" && $root != "vclk") || ($clock == "ring" && $root == "vclk") } {
    utl::error FLW 1116 "$name: clock net [$clock_net getName] comes from $root, not from the $clock clock."
  }
  if { [dict exists $flop clock_net] && [string map {\\ {}} [$clock_net getName]] != [dict get $flop clock_net] } {
    utl::error FLW 1151 "$name: [$reference getName] is clocked by [$clock_net getName], the patch expects\
      [dict get $flop clock_net]."
  }
  [$inst findITerm CLK] connect $clock_net
  utl::info FLW 1117 "$name clocked from [$clock_net getName] ($clock, root $root)."
  lappend new_flops $inst
}

# reconnections, then the nets that the patch takes away, which must be empty by now
set reconnected 0
foreach entry [dict get $patch reconnect] {
  connect_pin [find_inst [dict get $entry inst]] [dict get $entry pin] [dict get $entry net]
  incr reconnected
}
foreach name [dict get $patch nets_remove] {
  set net [find_net $name]
  set pins [net_pins $net]
  if { [llength $pins] } {
    utl::error FLW 1118 "Net $name to be removed still connects $pins."
  }
  odb::dbNet_destroy $net
}

# nets that the removed cells leave without any pin go too
set emptied 0
foreach name [lsort -unique $left_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr emptied
  }
}
if { $emptied } {
  utl::info FLW 1152 "Removed $emptied nets left without pins."
}

global_connect
set new_insts [concat $new_cells $new_flops]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$iterm getNet] == "NULL" && ([$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] == "INPUT")
         && [$mterm getName] ni {SE SI} } {
      utl::error FLW 1119 "[$inst getName] has pin [$mterm getName] unconnected."
    }
  }
}

# every net that the patch touched needs exactly one driver
foreach net [$block getNets] {
  if { [is_supply $net] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $old_nets $name] && [dict get $old_nets $name] == [net_pins $net] } {
    continue
  }
  set drivers [llength [lsearch -all -inline [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr drivers
    }
  }
  if { $drivers != 1 } {
    utl::error FLW 1120 "Net $name has $drivers drivers after the patch."
  }
}
utl::info FLW 1121 "Patch applied: [llength $new_cells] cells and [llength $new_flops] flops added\
  ($rvt_changes made RVT), [llength $removed_cells] cells removed, $reconnected pins reconnected."
stage_done "patch"

# ECO placement: each new cell at the mean of the nets it joins, where each net counts
# at the mean of its other pins, so chains of new cells settle between their old ends
proc inst_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set position [dict create]
for { set round 0 } { $round < 40 } { incr round } {
  set next [dict create]
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [is_supply $net] || [llength [$net getITerms]] > 40 } {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      set net_count 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        set other_name [$other_inst getName]
        if { [dict exists $is_new $other_name] } {
          if { ![dict exists $position $other_name] } {
            continue
          }
          lassign [dict get $position $other_name] x y
        } else {
          lassign [inst_center $other_inst] x y
        }
        set net_x [expr { $net_x + $x }]
        set net_y [expr { $net_y + $y }]
        incr net_count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set net_x [expr { $net_x + ([$box xMin] + [$box xMax]) / 2.0 }]
        set net_y [expr { $net_y + ([$box yMin] + [$box yMax]) / 2.0 }]
        incr net_count
      }
      if { $net_count } {
        set sum_x [expr { $sum_x + $net_x / $net_count }]
        set sum_y [expr { $sum_y + $net_y / $net_count }]
        incr count
      }
    }
    if { $count } {
      dict set next [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
  set position $next
}
set core [$block getCoreArea]
foreach inst $new_insts {
  set name [$inst getName]
  if { ![dict exists $position $name] } {
    utl::error FLW 1122 "$name joins no placed cell, so it has no place to go."
  }
  set master [$inst getMaster]
  lassign [dict get $position $name] x y
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0))) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0))) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set target $name [list $x $y]
}

# scan: the enable of the nearest scan flop, and a place in the chain of the nearest chain flop
proc chain_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    if { ![is_buffer_or_inverter $inst] } {
      return ""
    }
    set net [[input_of $inst] getNet]
  }
  return ""
}

# chains in order, traced back from every scan input pin and scan output port
proc scan_chains {} {
  set next [dict create]
  set flops 0
  foreach inst [$::block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set si [$inst findITerm SI]
    if { [$si getNet] == "NULL" && [dict exists $::is_new [$inst getName]] } {
      continue
    }
    incr flops
    set source [expr { [$si getNet] == "NULL" ? "" : [chain_source [$si getNet]] }]
    if { $source == "" || [dict exists $next $source] } {
      utl::error FLW 1123 "Scan input of [$inst getName] has no single chain source ($source)."
    }
    dict set next $source [$inst getName]
  }
  set chains {}
  for { set chain 0 } { $chain < $::env(MFP_SCAN_CHAINS) } { incr chain } {
    set scan_out [$::block findBTerm "scan_out\[$chain\]"]
    set last [chain_source [$scan_out getNet]]
    set order {}
    set name "scan_in\[$chain\]"
    while { [dict exists $next $name] } {
      set name [dict get $next $name]
      lappend order $name
    }
    if { $last != [lindex $order end] } {
      utl::error FLW 1124 "Chain $chain ends at [lindex $order end], but scan_out\[$chain\] reads $last."
    }
    lappend chains $order
  }
  set chained [llength [concat {*}$chains]]
  if { $chained != $flops } {
    utl::error FLW 1125 "The chains hold $chained of $flops scan flops."
  }
  return $chains
}

set chains [scan_chains]
set lengths_before [lmap order $chains { llength $order }]
utl::info FLW 1126 "Scan chains before: $lengths_before"

set chain_of [dict create]
set old_flops {}
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  foreach name [lindex $chains $chain] {
    dict set chain_of $name $chain
    set inst [$block findInst $name]
    lappend old_flops [list $inst {*}[inst_center $inst]]
  }
}

# longest chain against the shortest
set balance 0.05
if { [info exists ::env(MFP_STATUS_CHAIN_BALANCE)] } {
  set balance $::env(MFP_STATUS_CHAIN_BALANCE)
}
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set by_distance [lsort -real -index 1 [lmap entry $old_flops {
    lassign $entry inst fx fy
    list $inst [expr { abs($fx - $x) + abs($fy - $y) }]
  }]]

  [$flop findITerm SE] connect [[[lindex $by_distance 0 0] findITerm SE] getNet]

  set lengths [lmap order $chains { llength $order }]
  set placed 0
  foreach entry $by_distance {
    set neighbour [[lindex $entry 0] getName]
    set chain [dict get $chain_of $neighbour]
    set order [lindex $chains $chain]
    set trial [lreplace $lengths $chain $chain [expr { [lindex $lengths $chain] + 1 }]]
    if { [tcl::mathfunc::max {*}$trial] > (1.0 + $balance) * [tcl::mathfunc::min {*}$trial] } {
      continue
    }
    # after the neighbour, or before it where it ends the chain, so that no new flop
    # (a synchronizer's first stage perhaps) drives a scan output
    set index [lsearch -exact $order $neighbour]
    if { $index == [llength $order] - 1 } {
      set sink [[$block findInst $neighbour] findITerm SI]
      set position_in_chain $index
    } else {
      set sink [[$block findInst [lindex $order [expr { $index + 1 }]]] findITerm SI]
      set position_in_chain [expr { $index + 1 }]
    }
    set link [$sink getNet]
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
    }
    $sink disconnect
    $sink connect [$output getNet]
    lset chains $chain [linsert $order $position_in_chain [$flop getName]]
    utl::info FLW 1127 "[$flop getName] joins chain $chain at position $position_in_chain, beside $neighbour\
      ([format %.1f [expr { [lindex $entry 1] / $dbu }]] um)."
    set placed 1
    break
  }
  if { !$placed } {
    utl::error FLW 1128 "[$flop getName] fits no chain within the balance."
  }
}

set traced [scan_chains]
if { $traced != $chains } {
  utl::error FLW 1129 "The stitched chains differ from the planned order."
}
set lengths_after [lmap order $chains { llength $order }]
utl::info FLW 1130 "Scan chains after: $lengths_after"

# Only new cells move: every other cell is locked during legalization and gets its own
# status back afterwards. Checked against the released positions.
proc legalize_new_cells {} {
  set saved {}
  foreach inst [$::block getInsts] {
    if { [dict exists $::old_insts [$inst getName]] } {
      lappend saved $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $saved {
    $inst setPlacementStatus $status
  }
  dict for {name entry} $::old_insts {
    set inst [$::block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    lassign $entry master x y status
    if { [$inst getLocation] != [list $x $y] || [$inst getPlacementStatus] != $status } {
      utl::error FLW 1131 "$name moved or changed status in legalization."
    }
  }
}

legalize_new_cells
set largest 0
set largest_name ""
dict for {name place} $target {
  lassign $place x y
  lassign [[$block findInst $name] getLocation] lx ly
  set moved [expr { abs($lx - $x) + abs($ly - $y) }]
  if { $moved >= $largest } {
    set largest $moved
    set largest_name $name
  }
}
set largest_displacement [expr { double($largest) / $dbu }]
utl::info FLW 1132 [format "Largest displacement in legalization: %.2f um (%s)." $largest_displacement $largest_name]
check_placement

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/status_congestion.rpt
stage_done "placement and scan"

# Nets whose pins changed are estimated from their global routes, and every other net keeps
# its extracted wire: global route estimates of the released nets read hold in shift at FF
# 7 ps below their extraction, which is within 1.5 ps of sign-off. Both go into one file that
# the scenes name, because parasitics read without a name read that hold 7 ps low as well, and
# a second file under the same name replaces the first. The changed nets are open until
# routing, so the extraction must accept them.
set objects $::env(OBJECTS_DIR)
estimate_parasitics -global_routing -spef_file $objects/apply_patch_estimate.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
set unchanged {}
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [is_supply $net] } {
    continue
  } elseif { [dict exists $old_nets $name] && [dict get $old_nets $name] == [net_pins $net] } {
    lappend unchanged $name
  } else {
    lappend changed $name
  }
}
write_spef -nets [get_nets $unchanged] $objects/apply_patch_released.spef

proc read_text { file } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc name_map { text } {
  set first [string first "\n*NAME_MAP" $text]
  string range $text $first [string first "\n*D_NET " $text $first]
}

# both files come from the same netlist, so their name maps must agree for the sections to mix
set released [read_text $objects/apply_patch_released.spef]
set estimate [read_text $objects/apply_patch_estimate.spef]
set map [name_map $estimate]
if { $map != [name_map $released] } {
  utl::error FLW 1149 "The extraction and the estimate number the nets differently."
}
set ids [dict create]
foreach {line id name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} $map] {
  dict lappend ids [string map {\\ {}} $name] $id
}
set channel [open $objects/apply_patch_mixed.spef w]
puts -nonewline $channel $released
foreach name $changed {
  set first -1
  # SPEF escapes more characters than the database does, so names are compared without escapes;
  # an instance can share a net's name, so only an id that starts a net's section counts
  foreach id [expr { [dict exists $ids [string map {\\ {}} $name]] ? [dict get $ids [string map {\\ {}} $name]] : {} }] {
    set first [string first "\n*D_NET $id " $estimate]
    if { $first >= 0 } {
      break
    }
  }
  set last [string first "\n*END" $estimate $first]
  if { $first < 0 || $last < 0 } {
    utl::error FLW 1150 "The estimate has no parasitics for the changed net $name."
  }
  puts $channel [string range $estimate $first [expr { $last + 4 }]]
}
close $channel
unset released estimate
read_spef -name patched $objects/apply_patch_mixed.spef

# timing: sign-off modes and the layout constraints at both corners
set ::clock_tree_built 1
set scenes {}
foreach {mode constraints} $::env(MFP_STATUS_MODES) {
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef patched
    lappend scenes ${mode}_$corner
  }
  read_sdc -mode $mode $constraints
}

proc worst_slack { side scene args } {
  set worst ""
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc new_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $::old_insts [$inst getName]] && [[$inst getMaster] getType] == "CORE" } {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]]]
    }
  }
  return $pins
}

proc slack_text { slack } {
  expr { $slack == "" ? "-" : [format %.2f $slack] }
}

proc timing_table { title } {
  set through [new_pins]
  set lines [list $title [format "  %-14s %12s %12s %14s %14s" scene "setup (ps)" "hold (ps)" "new setup (ps)" "new hold (ps)"]]
  foreach scene $::scenes {
    lappend lines [format "  %-14s %12s %12s %14s %14s" $scene \
      [slack_text [worst_slack max $scene]] [slack_text [worst_slack min $scene]] \
      [slack_text [worst_slack max $scene -through $through]] [slack_text [worst_slack min $scene -through $through]]]
  }
  lappend lines "  slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  foreach line $lines {
    puts $line
  }
  return [join $lines "\n"]
}

set timing_patched [timing_table "after the patch, global routes"]

# Repair touches new cells and nets alone: every released instance and net is dont_touch
# until routing, and the check below fails on any that was sized, removed or buffered.
# Released instances are locked in place as well, since the hold repair slides dont_touch
# neighbours by a site to make room for a buffer.
set marked_insts {}
set locked_insts {}
foreach inst [$block getInsts] {
  if { [dict exists $old_insts [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend marked_insts $inst
  }
  if { [dict exists $old_insts [$inst getName]] } {
    lappend locked_insts $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set marked_nets {}
foreach net [$block getNets] {
  if { [dict exists $old_nets [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend marked_nets $net
  }
}
set patched_nets [dict create]
foreach net [$block getNets] {
  if { [dict exists $old_nets [$net getName]] } {
    dict set patched_nets [$net getName] [net_pins $net]
  }
}
set masters_before_repair [dict create]
foreach inst $new_insts {
  dict set masters_before_repair [$inst getName] [[$inst getMaster] getName]
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves

# A new flop or gate whose input sits on a released net cannot get hold buffers there, since
# that net is dont_touch. Such a pin is moved behind a buffer of its own, on a new net that
# the next round of hold repair may pad; the released pins of the net stay as they are.
proc isolated_hold_pins {} {
  set pins [dict create]
  foreach scene $::scenes {
    foreach path [find_timing_paths -scenes $scene -path_delay min -through [new_pins] \
                    -slack_max [expr { $::env(HOLD_SLACK_MARGIN) - 1e-3 }] -group_path_count 100000 -endpoint_path_count 1] {
      set last ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set net [get_nets -quiet -of_objects $pin]
        if { [get_property $pin direction] == "input" && ![dict exists $::old_insts $inst_name]
             && $net != "" && [dict exists $::old_nets [get_full_name $net]] } {
          set last [get_full_name $pin]
        }
      }
      if { $last != "" } {
        dict set pins $last 1
      }
    }
  }
  return [dict keys $pins]
}

set isolated 0
for { set round 0 } { $round < 3 } { incr round } {
  set pins [isolated_hold_pins]
  if { ![llength $pins] } {
    break
  }
  foreach pin $pins {
    set net [[$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]] getName]
    unset_dont_touch [get_nets $net]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name hold_isolate -net_name hold_isolate
    set_dont_touch [get_nets $net]
    incr isolated
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
}
utl::info FLW 1153 "$isolated pins of new cells moved behind a buffer of their own for hold."

foreach {inst status} $locked_insts {
  $inst setPlacementStatus $status
}
foreach inst $marked_insts {
  $inst setDoNotTouch 0
}
foreach net $marked_nets {
  $net setDoNotTouch 0
}
dict for {name entry} $old_insts {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    if { [lsearch -exact -index 0 $removed_cells $name] < 0 } {
      utl::error FLW 1133 "Repair removed the released cell $name."
    }
    continue
  }
  if { [[$inst getMaster] getName] != [lindex $entry 0] } {
    utl::error FLW 1134 "Repair changed the released cell $name to [[$inst getMaster] getName]."
  }
}
proc released_pins { pins } {
  lmap pin $pins {
    set slash [string last / $pin]
    if { $slash >= 0 && ![dict exists $::old_insts [string range $pin 0 [expr { $slash - 1 }]]] } {
      continue
    }
    set pin
  }
}
dict for {name pins} $patched_nets {
  set net [$block findNet $name]
  if { $net == "NULL" || [released_pins [net_pins $net]] != [released_pins $pins] } {
    utl::error FLW 1135 "Repair changed the released net $name."
  }
}

set resized 0
foreach inst $new_insts {
  if { [[$inst getMaster] getName] != [dict get $masters_before_repair [$inst getName]] } {
    incr resized
  }
}
set repair_cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $old_insts $name] } {
    continue
  }
  if { ![dict exists $is_new $name] } {
    incr repair_cells
  }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] } {
    dict incr flavours $flavour
  }
}
utl::info FLW 1136 "Repair: $repair_cells cells added, $resized patch cells resized; new cells by Vt:\
  RVT [dict get $flavours R], LVT [dict get $flavours L], SLVT [dict get $flavours SL]."
stage_done "repair"

# the rebuilt ring input paths hold in shift at FF by clock skew alone
global_route -start_incremental
legalize_new_cells
check_placement
set timing_repaired [timing_table "after repair, global routes"]
set ring_scene shift_fast
report_checks -path_delay min -scenes $ring_scene -from [get_ports ring_in_*] -through [new_pins]
if { $ring_scene ni $scenes } {
  utl::error FLW 1137 "No scene $ring_scene to check the ring inputs in."
}
set ring_hold [worst_slack min $ring_scene -from [get_ports ring_in_*]]
if { $ring_hold == "" } {
  utl::error FLW 1138 "No hold path from ring_in_* in $ring_scene."
}
utl::info FLW 1139 [format "Worst hold from ring_in_* in %s: %.2f ps." $ring_scene $ring_hold]
if { $ring_hold < 0 } {
  utl::error FLW 1140 "Hold from the ring inputs fails in $ring_scene."
}
set through [new_pins]
foreach scene $scenes {
  foreach side {max min} {
    set slack [worst_slack $side $scene -through $through]
    if { $slack != "" && $slack < 0 } {
      report_checks -path_delay $side -scenes $scene -through $through
      utl::error FLW 1154 [format "A path through new cells fails %s in %s by %.2f ps." \
        [expr { $side == "max" ? "setup" : "hold" }] $scene [expr { -$slack }]]
    }
  }
}

# wires of every net whose pins changed go, and the router draws them again
set rerouted 0
set added_nets 0
foreach net [$block getNets] {
  if { [is_supply $net] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $old_nets $name] } {
    incr added_nets
  } elseif { [dict get $old_nets $name] != [net_pins $net] } {
    incr rerouted
  } else {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/status_congestion.rpt
utl::info FLW 1141 "Routing $added_nets new nets and $rerouted changed nets again."
stage_done "checks before routing"

set route_args [list -output_drc $::env(REPORTS_DIR)/status_route_drc.rpt -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if { [info exists ::env(OR_SEED)] && $::env(OR_SEED) != "" } {
  lappend route_args -or_seed $::env(OR_SEED)
}
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [info exists ::env($variable)] && $::env($variable) != "" } {
    lappend route_args $option $::env($variable)
  }
}

proc route_violations {} {
  set report $::env(REPORTS_DIR)/status_route_drc.rpt
  if { ![file exists $report] } {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Pin access can fail on nets that were not touched (DRT-1231) where a new cell sits beside
# an old pin. Those nets lose their wires too, and the route is run once more.
proc route_design {} {
  if { ![catch { detailed_route {*}$::route_args } message] } {
    return
  }
  if { ![regexp {DRT-1231} $message] } {
    utl::error FLW 1142 "Detailed routing failed: $message"
  }
  set nets {}
  foreach word [regexp -all -inline {[^\s,;:()'\"]+} $message] {
    set net [$::block findNet $word]
    if { $net != "NULL" && ![is_supply $net] && [$net getWire] != "NULL" } {
      dict set nets [$net getName] $net
    }
  }
  if { ![dict size $nets] } {
    utl::error FLW 1143 "Detailed routing stopped on pin access, naming no net: $message"
  }
  utl::warn FLW 1144 "Pin access failed; routing [dict keys $nets] again."
  global_route -start_incremental
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route {*}$::route_args
}
route_design
stage_done "detailed routing"

# antennas, as the flow's routing step repairs them
set antenna_rounds 0
while { [check_antennas] } {
  if { $antenna_rounds >= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    utl::error FLW 1145 "Antenna violations remain after $antenna_rounds repairs."
  }
  global_route -start_incremental
  repair_antennas
  legalize_new_cells
  global_route -end_incremental
  route_design
  incr antenna_rounds
}
set violations [route_violations]
if { $violations } {
  utl::error FLW 1146 "The router left $violations violations ($::env(REPORTS_DIR)/status_route_drc.rpt)."
}
stage_done "antennas"

# cells that repair added carry the patch's prefix, so that the frozen checks can name every new cell
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $old_insts $name] || [dict exists $is_new $name] || [string match eco_* $name] } {
    continue
  }
  if { ![$inst rename eco_$name] } {
    utl::error FLW 1160 "The new cell $name could not be renamed."
  }
  incr renamed
}
utl::info FLW 1161 "$renamed cells added by repair renamed with the prefix eco_."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/status_route_drc.rpt
set violations [route_violations]
if { $violations } {
  utl::error FLW 1148 "The filled layout has $violations routing violations."
}
stage_done "fill"

# final figures from the extraction; the scenes are defined again on it
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $objects/apply_patch.spef
read_spef -name routed $objects/apply_patch.spef
foreach {mode constraints} $::env(MFP_STATUS_MODES) {
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef routed
  }
}
set timing_routed [timing_table "routed, extracted"]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_1_fill.def
stage_done "extraction and output"

set added_cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $old_insts [$inst getName]] && [[$inst getMaster] getType] == "CORE" } {
    incr added_cells
  }
}
set summary [open $::env(REPORTS_DIR)/status_eco.rpt w]
puts $summary "patch: $patch_file"
puts $summary "cells added: $added_cells ([llength $new_cells] logic cells and [llength $new_flops] scan flops\
  of the patch, $repair_cells by repair and antenna repair)"
puts $summary "cells removed: [llength $removed_cells] ([join [lmap cell $removed_cells { join $cell " " }] ", "])"
puts $summary "cells resized: $resized patch cells, 0 released cells"
puts $summary "pins of new cells moved behind a buffer for hold: $isolated"
puts $summary "new cells by Vt: RVT [dict get $flavours R], LVT [dict get $flavours L], SLVT [dict get $flavours SL]"
puts $summary "nets routed again: $rerouted changed and $added_nets new"
puts $summary [format "largest displacement in legalization: %.2f um (%s)" $largest_displacement $largest_name]
puts $summary "router violations: $violations, antenna repair rounds: $antenna_rounds"
puts $summary [format "worst hold from ring_in_* in %s before routing: %.2f ps" $ring_scene $ring_hold]
puts $summary "scan chain lengths before: $lengths_before"
puts $summary "scan chain lengths after: $lengths_after"
puts $summary ""
puts $summary $timing_patched
puts $summary ""
puts $summary $timing_repaired
puts $summary ""
puts $summary $timing_routed
puts $summary ""
puts $summary "run times (s)"
foreach {name seconds} $stage_times {
  puts $summary [format "  %-26s %6d" $name $seconds]
}
puts $summary [format "  %-26s %6d" total [expr { [clock seconds] - $script_start }]]
close $summary
utl::info FLW 1147 "Patch applied in [expr { [clock seconds] - $script_start }] s; summary in $::env(REPORTS_DIR)/status_eco.rpt."

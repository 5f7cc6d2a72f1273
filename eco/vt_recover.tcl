set block_start [clock seconds]

# libraries of both corners, the frozen database and its parasitics
foreach file [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $file
}
read_db $::env(MFP_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/vt_recover.spef
write_spef $spef
read_spef -name routed $spef

# one scene for each mode and corner; the parasitics serve every corner, as in sign-off
set ::clock_tree_built 1
set scenes {}
foreach { mode constraints } $::env(MFP_ECO_MODES) {
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef routed
    lappend scenes ${mode}_$corner
  }
  read_sdc -mode $mode $constraints
}
set power_scene [lindex $scenes 0]

proc worst_slack_of { side scenes } {
  set worst 1e30
  foreach path [find_timing_paths -scenes $scenes -path_delay $side -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc timing_met {} {
  expr { [worst_slack_of max $::scenes] >= $::env(MFP_ECO_SETUP_GUARD)
         && [worst_slack_of min $::scenes] >= $::env(MFP_ECO_HOLD_GUARD)
         && [sta::max_slew_violation_count] == 0
         && [sta::max_capacitance_violation_count] == 0 }
}

# cells on the paths below a guard, and the other cells on their nets
proc cells_near_failures {} {
  set names {}
  foreach { side guard } [list max $::env(MFP_ECO_SETUP_GUARD) min $::env(MFP_ECO_HOLD_GUARD)] {
    foreach path [find_timing_paths -scenes $::scenes -path_delay $side -slack_max [expr { $guard - 1e-3 }] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        foreach neighbour [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
          dict set names [get_full_name [get_cells -of_objects $neighbour]] 1
        }
      }
    }
  }
  return $names
}

proc timing_table { title } {
  puts "$title"
  puts [format "  %-12s %12s %12s" scene "setup (ps)" "hold (ps)"]
  foreach scene $::scenes {
    puts [format "  %-12s %12.2f %12.2f" $scene [worst_slack_of max $scene] [worst_slack_of min $scene]]
  }
}

proc leakage_table { title file } {
  report_power -scene $::power_scene -format json -digits 6 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  puts "$title, leakage at $::power_scene (mW)"
  foreach group {Sequential Combinational Clock Macro Total} {
    set pattern [format {"%s":\s*\{[^\}]*"leakage":\s*([-+.0-9eE]+)} $group]
    if { ![regexp $pattern $text -> watts] } {
      utl::error FLW 973 "No leakage of group $group in $file."
    }
    set leakage($group) [expr { 1e3 * $watts }]
    puts [format "  %-14s %9.4f" $group $leakage($group)]
  }
  return $leakage(Total)
}

timing_table "frozen layout"
set leakage_before [leakage_table "frozen layout" $::env(REPORTS_DIR)/vt_recover_power_before.json]
if { ![timing_met] } {
  utl::error FLW 971 "The frozen layout misses a guard of the ECO before any swap."
}

# the same cell in RVT must have the same outline and the same pin shapes
proc same_footprint { master twin } {
  if { [$master getWidth] != [$twin getWidth] || [$master getHeight] != [$twin getHeight] } {
    return 0
  }
  set shapes {}
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    dict set shapes [$mterm getName] [list [$mterm getIoType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach mterm [$twin getMTerms] {
    set box [$mterm getBBox]
    set shape [list [$mterm getIoType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { ![dict exists $shapes [$mterm getName]] || [dict get $shapes [$mterm getName]] != $shape } {
      return 0
    }
    dict unset shapes [$mterm getName]
  }
  expr { [dict size $shapes] == 0 }
}

# candidates: standard logic cells and registers off the clock network and the scan ports
set block [ord::get_db_block]
set db [ord::get_db]
set scan_nets {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_} [$bterm getName]] && [$bterm getNet] != "NULL" } {
    dict set scan_nets [[$bterm getNet] getName] 1
  }
}

set left_out [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(.*_ASAP7_75t_)(?:L|SL)$} [$master getName] -> stem] } {
    continue
  }
  # fillers, decaps, taps and tie cells have LEF classes of their own
  if { [$master getType] != "CORE" } {
    continue
  }
  set name [$inst getName]
  set reason ""
  if { [$inst isDoNotTouch] } {
    set reason dont_touch
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [dict exists $scan_nets [$net getName]] } {
      set reason scan_port
    }
    # a register's clock pin is a sink of the tree; every other pin on the clock network marks a tree cell
    set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
    set on_clock [expr { [$net getSigType] == "CLOCK" || ($pin != "" && [sta::is_clock $pin]) }]
    if { $on_clock && !([$master isSequential] && [$iterm isInputSignal]) } {
      set reason clock
    }
  }
  set twin [$db findMaster ${stem}R]
  if { $reason == "" && ($twin == "NULL" || ![same_footprint $master $twin]
                         || [llength [get_lib_cells -quiet */${stem}R]] < [llength $::env(CORNERS)]) } {
    set reason no_twin
  }
  if { $reason != "" } {
    dict set left_out $name [list [$master getName] $reason]
    continue
  }

  # the worst setup slack through any pin but a clock pin
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if { ![sta::is_clock $pin] } {
      set pin_slack [get_property $pin slack_max]
      if { [string is double -strict $pin_slack] } {
        set slack [expr { min($slack, $pin_slack) }]
      }
    }
  }
  # no mode would see what a swap there does
  if { $slack >= 1e29 } {
    dict set left_out $name [list [$master getName] untimed]
    continue
  }
  dict set original $name [$master getName]
  dict set rvt $name ${stem}R
  dict set start_slack $name $slack
  lappend candidates [list $name $slack]
}
set order [lmap entry [lsort -real -decreasing -index 1 $candidates] { lindex $entry 0 }]
set reasons [dict create]
dict for {name entry} $left_out {
  dict incr reasons [lindex $entry 1]
}
puts "[llength $order] candidates; left out by reason: $reasons"

# A swap between flavours of one footprint keeps every pin shape, so the wires stay as routed.
# Batches go from the most slack down. Cells near a path below a guard go back and get a try of
# their own later, and the whole rest of a batch goes back where none is near, as for a slew limit.
set batch_size $::env(MFP_ECO_BATCH)
set accepted {}
set retry {}
for { set first 0 } { $first < [llength $order] } { incr first $batch_size } {
  set pending [lrange $order $first [expr { $first + $batch_size - 1 }]]
  foreach name $pending {
    replace_cell $name [dict get $rvt $name]
  }
  while { [llength $pending] && ![timing_met] } {
    set near [cells_near_failures]
    set blamed {}
    set kept_in {}
    foreach name $pending {
      if { [dict exists $near $name] } {
        lappend blamed $name
      } else {
        lappend kept_in $name
      }
    }
    if { ![llength $blamed] } {
      set blamed $pending
      set kept_in {}
    }
    foreach name $blamed {
      replace_cell $name [dict get $original $name]
      lappend retry $name
    }
    set pending $kept_in
  }
  lappend accepted {*}$pending
}
puts "batches: [llength $accepted] swapped, [llength $retry] to try one by one"

foreach name $retry {
  replace_cell $name [dict get $rvt $name]
  if { [timing_met] } {
    lappend accepted $name
  } else {
    replace_cell $name [dict get $original $name]
  }
}

set is_swapped [dict create]
foreach name $accepted {
  dict set is_swapped $name 1
}

# record of every LVT and SLVT cell
set record [open $::env(REPORTS_DIR)/vt_recover.tsv w]
puts $record "instance\tmaster\tnew_master\tslack_before_ps\toutcome"
foreach name $order {
  set slack [format %.2f [dict get $start_slack $name]]
  if { [dict exists $is_swapped $name] } {
    puts $record "$name\t[dict get $original $name]\t[dict get $rvt $name]\t$slack\tswapped"
  } else {
    puts $record "$name\t[dict get $original $name]\t[dict get $original $name]\t$slack\ttiming"
  }
}
dict for {name entry} $left_out {
  lassign $entry master reason
  puts $record "$name\t$master\t$master\t\t$reason"
}
close $record

# summary
set swapped [dict create L 0 SL 0]
set left [dict create L 0 SL 0]
foreach name $order {
  regexp {_(L|SL)$} [dict get $original $name] -> flavour
  dict incr [expr { [dict exists $is_swapped $name] ? "swapped" : "left" }] $flavour
}
puts "swapped to RVT: [dict get $swapped L] LVT and [dict get $swapped SL] SLVT cells"
puts "left for timing: [dict get $left L] LVT and [dict get $left SL] SLVT cells"
timing_table "after the swaps"
set leakage_after [leakage_table "after the swaps" $::env(REPORTS_DIR)/vt_recover_power_after.json]
puts [format "leakage at %s: %.4f mW before, %.4f mW after (%.1f%% less)" $power_scene $leakage_before $leakage_after \
        [expr { 100 * ($leakage_before - $leakage_after) / $leakage_before }]]
if { ![timing_met] } {
  utl::error FLW 972 "The swapped layout misses a guard of the ECO."
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "vt recovery took [expr { [clock seconds] - $block_start }] s"

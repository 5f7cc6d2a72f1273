source [file join [file dirname [info script]] common.tcl]
set corners $::env(MFP_TIMING_CORNERS)
set views $::env(MFP_TIMING_VIEWS)

# one corner a session as sign-off times it, or all of them in one session
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [dict get $corner_libraries $corners] {
    read_liberty $lib
  }
}
read_verilog $views/mfp.v
link_design mfp
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $views/mfp_$corner.spef
  }
} else {
  read_spef $views/mfp_$corners.spef
}

# the project's constraints learn from this variable that the tree is built; the standalone ones must not need it
if {$::env(MFP_TIMING_TREE_BUILT)} {
  set ::clock_tree_built 1
}
# constraints are read at the top level and may set variables of any name
source $::env(MFP_TIMING_SDC)
set corners $::env(MFP_TIMING_CORNERS)

proc picoseconds {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.6f $value]
  }
  return none
}

set report [open $::env(MFP_TIMING_REPORT) w]

# reference registers that the port budgets count from
foreach name [lsort [info globals]] {
  if {[array exists ::$name] || [catch {llength [set ::$name]} length] || $length != 4} {
    continue
  }
  lassign [set ::$name] clock_flag clock reference_flag pin
  if {$clock_flag eq "-clock" && $reference_flag eq "-reference_pin"} {
    puts $report "reference $name $clock [get_full_name $pin]"
  }
}

# slack by corner
set scenes [sta::scenes]
foreach scene $scenes {
  set corner [expr {[llength $scenes] > 1 ? $scene : $corners}]
  puts $report [format "corner %s setup_wns %s setup_tns %s hold_worst %s hold_tns %s" $corner \
    [picoseconds [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
    [picoseconds [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] \
    [picoseconds [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] \
    [picoseconds [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]]
}

# worst slack of each port's paths and at every endpoint, over the corners of the session
set ports {}
foreach port [get_ports *] {
  lappend ports [list [get_full_name $port] [picoseconds [get_property $port slack_max]] [picoseconds [get_property $port slack_min]]]
}
foreach entry [lsort -index 0 $ports] {
  puts $report "port [join $entry]"
}
set endpoints {}
foreach pin [sta::endpoints] {
  lappend endpoints [list [get_full_name $pin] [picoseconds [get_property $pin slack_max]] [picoseconds [get_property $pin slack_min]]]
}
foreach entry [lsort -index 0 $endpoints] {
  puts $report "endpoint [join $entry]"
}
close $report

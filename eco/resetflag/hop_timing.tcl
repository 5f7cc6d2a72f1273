# the change's connections on release 1.4's database, before any routing, and each new scan hop's hold in shift at
# FF with placement estimates for every net
foreach file $::env(FAST_LIB_FILES) {
  read_liberty $file
}
read_db $::env(MFP_RESETFLAG_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set report_lines {}
proc note { text } {
  lappend ::report_lines $text
  utl::info FLW 1330 $text
}

source [file join [file dirname [info script]] connect_mapping.tcl]

set ::clock_tree_built 1
read_sdc $::env(MFP_RESETFLAG_SHIFT_SDC)
estimate_parasitics -placement

set failed 0
foreach spare [dict get $mapping spares] {
  if { ![dict exists $spare register] } {
    continue
  }
  set name [string map {[ \\[ ] \\]} [dict get $spare register]]
  set ends [list $name/SI]
  foreach change [dict get $mapping rewired] {
    if { [dict get $change pin] == "SI" && [dict get $change to] == [dict get $spare pins QN] } {
      lappend ends [string map {[ \\[ ] \\]} [dict get $change instance]]/SI
    }
  }
  foreach end $ends {
    set paths [find_timing_paths -to [get_pins $end] -path_delay min -group_path_count 1]
    if { [llength $paths] != 1 } {
      utl::error FLW 1331 "No hold path ends at $end."
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    note [format "hop %s to %s: hold %.1f ps" [get_full_name [get_property $path startpoint]] $end $slack]
    if { $slack < 0 } {
      incr failed
    }
  }
}
set channel [open $::env(REPORTS_DIR)/resetflag_hops.rpt w]
puts $channel [join $report_lines "\n"]
close $channel
if { $failed } {
  utl::error FLW 1332 "$failed new scan hops miss hold in shift at FF before routing."
}

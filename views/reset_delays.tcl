source [file join [file dirname [info script]] common.tcl]
set corner $::env(MFP_TIMING_CORNERS)
set views $::env(MFP_TIMING_VIEWS)

foreach lib [dict get $corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $views/mfp.v
link_design mfp
read_spef $views/mfp_$corner.spef

# constraints are read at the top level and may set variables of any name
source $::env(MFP_TIMING_SDC)
set corner $::env(MFP_TIMING_CORNERS)

# the timer puts the driving cell's delay on the port's net, so the delay inside the block
# is counted from the first pin after the port
set report [open $::env(MFP_TIMING_REPORT) w]
foreach port {vrst_n ring_rst_n} {
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set points [get_property $end points]
    set entry [get_property [lindex $points 1] arrival]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set setup [sta::time_sta_ui [$end margin]]
    set bound [expr {[sta::time_sta_ui [$end data_required_time]] + $setup}]
    puts $report [format "reset %s corner %s end %s max_delay %d delay %.2f setup %.2f" $port $corner \
      [get_full_name [get_property $end endpoint]] [expr {[$end is_path_delay] ? round($bound) : -1}] \
      [expr {$arrival - $entry}] $setup]
  }
}
close $report

foreach name {MFP_PATHS_RUN MFP_PATHS_MODE MFP_PATHS_CORNER MFP_PATHS_KIT MFP_PATHS_REGFILE_LIB MFP_PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set run [file normalize $::env(MFP_PATHS_RUN)]
set corner $::env(MFP_PATHS_CORNER)

# libraries
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library [file join $::env(MFP_PATHS_KIT) asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp]
    # sign-off times with copies of some kit libraries in its run folder (the clock gates' arcs without
    # their conditions), so such a copy is read in place of the kit's file to give the paths of its reports
    if {[file exists $run/liberty$library]} {
      set library $run/liberty$library
    }
    read_liberty $library
  }
}
read_liberty $::env(MFP_PATHS_REGFILE_LIB)

# netlist and parasitics of the run
read_verilog $run/layout/final.v
link_design mfp
read_spef $run/parasitics/$corner.spef

# the constraints as sign-off read them back, with each mean clock arrival resolved to a register pin.
# they are written in ns, and the kit's libraries are in ps
set mode $::env(MFP_PATHS_MODE)
set_cmd_units -time ns
read_sdc $run/timing/$mode/$corner/effective.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# port groups by interface
set groups {
  stream_in   from {ms_tdata* ms_tvalid ms_tlast ms_tuser*}
  stream_out  to   {ms_tready}
  request_in  from {req_valid req_row* req_col* req_first rsp_ready}
  request_out to   {req_ready rsp_valid rsp_data*}
  ring_in     from {ring_in_*}
  ring_out    to   {ring_out_*}
}

set out [file normalize $::env(MFP_PATHS_OUT)]
file mkdir $out
set stem $out/${mode}_$corner
set summary [open $stem.txt w]
puts $summary "# group check slack start end start_arrival capture_clock check_margin, in ns"
file delete $stem.rpt

foreach {name direction patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "$name: no port matches $patterns"
  }
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -$direction $ports -path_delay $delay -sort_by_slack]
    if {[llength $ends] == 0} {
      error "$name: no $check path is constrained"
    }
    set end [lindex $ends 0]
    set start_arrival [get_property [lindex [get_property $end points] 0] arrival]
    set capture_clock [expr {[$end target_clk_delay] * 1e9}]
    set check_margin [expr {abs([$end margin]) < 1e-15 ? 0.0 : [$end margin] * 1e9}]
    puts $summary [format "%-11s %-5s %8.4f %s %s %8.4f %8.4f %8.4f" $name $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      $start_arrival $capture_clock $check_margin]

    set heading [open $stem.rpt a]
    puts $heading "== $name $check\n"
    close $heading
    report_checks -$direction $ports -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} \
      -digits 4 >> $stem.rpt
  }
}
close $summary

foreach name {MFP_PATHS_RUN MFP_PATHS_MODE MFP_PATHS_CORNER MFP_PATHS_KIT MFP_PATHS_REGFILE_LIB MFP_PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set run [file normalize $::env(MFP_PATHS_RUN)]
set corner $::env(MFP_PATHS_CORNER)
set mode $::env(MFP_PATHS_MODE)

# libraries, netlist, parasitics and constraints of the sign-off run, as for the port paths
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library [file join $::env(MFP_PATHS_KIT) asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp]
    if {[file exists $run/liberty$library]} {
      set library $run/liberty$library
    }
    read_liberty $library
  }
}
read_liberty $::env(MFP_PATHS_REGFILE_LIB)
read_verilog $run/layout/final.v
link_design mfp
read_spef $run/parasitics/$corner.spef
set_cmd_units -time ns
read_sdc $run/timing/$mode/$corner/effective.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# classes by startpoint and endpoint name, first match wins
set classes {
  {scan inputs}                   {}                              {/SI$}
  {lane stage 5}                  {}                              {u_lane\.s5_|u_lane\.out_}
  {lane stage 4}                  {}                              {u_lane\.s4_}
  {lane stage 3}                  {}                              {u_lane\.s3_}
  {lane stage 2}                  {}                              {u_lane\.s2_}
  {lane stage 1}                  {}                              {u_lane\.s1_}
  {stream handshake}              {}                              {u_ingest\.ms_tready}
  {stream inputs}                 {^ms_}                          {}
  {request inputs}                {^req_}                         {}
  {register-file read (R4)}       {u_sram|u_macro}                {}
  {response queue}                {}                              {u_read\.|^rsp_}
  {register-file address and data} {}                             {u_macro/}
  {R0}                            {}                              {u_ring_ctrl\.r0_}
  {record search}                 {}                              {u_ring_ctrl\.(eval_|head_|search_)}
  {ring control}                  {}                              {u_ring_ctrl\.}
  {R1, window match}              {}                              {u_window\.}
  {R2 and R3, pick}               {}                              {u_pick\.}
  {ingest}                        {}                              {u_ingest\.}
  {ring node and setup}           {}                              {u_cfg_node\.|u_cfg_cdc\.|^ring_out}
  {clock gates}                   {}                              {u_gate|clock_gate|/ENA$|/SE$}
  {output ports}                  {}                              {^(ms_tready|req_ready|scan_out)}
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no constrained setup path in $mode at $corner"
}
set worst [dict create]
set counts [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set class unclassified
  foreach {name start_pattern end_pattern} $classes {
    if {($start_pattern eq "" || [regexp $start_pattern $start]) && ($end_pattern eq "" || [regexp $end_pattern $end])} {
      set class $name
      break
    }
  }
  dict incr counts $class
  if {![dict exists $worst $class]} {
    dict set worst $class [list [get_property $path slack] $start $end [get_property $path endpoint_clock]]
  }
}

set out [file normalize $::env(MFP_PATHS_OUT)]
file mkdir $out
set report [open $out/classes_${mode}_$corner.txt w]
puts $report "# class | worst setup slack (ps) | endpoints | startpoint | endpoint | capture clock, $mode at $corner"
foreach entry [lsort -real -index 1 [lmap class [dict keys $worst] { list $class {*}[dict get $worst $class] }]] {
  lassign $entry class slack start end clock
  puts $report [format "%-30s | %9.1f | %6d | %s | %s | %s" $class [expr {$slack * 1e3}] [dict get $counts $class] \
    $start $end [get_name $clock]]
}

# the five worst endpoints of each capture clock
foreach clock [lsort -unique [lmap path $paths { get_name [get_property $path endpoint_clock] }]] {
  puts $report "# worst endpoints captured by $clock"
  set listed 0
  foreach path $paths {
    if {[get_name [get_property $path endpoint_clock]] ne $clock} {
      continue
    }
    puts $report [format "%-30s | %9.1f | %s | %s" $clock [expr {[get_property $path slack] * 1e3}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {[incr listed] == 5} {
      break
    }
  }
}
close $report

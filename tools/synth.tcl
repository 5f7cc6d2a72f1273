lassign $argv out_dir lanes
set sources [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/..]

set_thread_count 4

# slow corner, RVT first so that flops take it, macro last
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz]
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# flops must have a scan twin of the same polarity, scan and clock gate cells come later or by hand
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# the full adder cell saves 3% of area but left the lane arithmetic slower after placement
set_dont_use {FAx1_ASAP7_75t_*}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# registers keep their names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {vrst_n ring_rst_n}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

if {$lanes eq "default"} {
    read_rtl -top mfp {*}$sources
} else {
    read_rtl -top mfp -parameter LANES=$lanes {*}$sources
}
read_sdc -read_dir /opt/signoff $root/constraints/mfp.sdc

# instantiated clock gates and the clock mux stay as written, also where an enable is constant
set_dont_touch [get_cells -hierarchical *.u_icg]
set_dont_touch [get_cells {u_ring_clock.u_select u_ring_clock.u_mux}]

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 40 > $out_dir/estimate.rpt
report_checks -path_count 400 -format end > $out_dir/endpoints.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/mfp.v

# scan_mode and scan_en are 0 in functional mode, so the ring clock mux passes ring_clk
set_case_analysis 0 [get_ports scan_mode]
# scan enable held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# clocks; a speed grade gives its vclk period in ps through MFP_VCLK_PERIOD
set vclk_period 1000
if {[info exists ::env(MFP_VCLK_PERIOD)]} {
    set vclk_period $::env(MFP_VCLK_PERIOD)
}
set ring_period 10000
create_clock -name vclk -period $vclk_period [get_ports vclk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [get_clocks vclk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {vclk ring_clk}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {ms_tready ring_out_* scan_out*}]
set_load 5 [get_ports {req_ready rsp_valid rsp_data*}]

source /opt/signoff/sdc.tcl
set vclk_edge [at_mean_arrival vclk]
set ring_edge [at_mean_arrival ring_clk]

# port budgets keep their share of the period, rounded up to the ps
set stream_budget [expr {($vclk_period + 1) / 2}]
set request_budget [expr {(4 * $vclk_period + 9) / 10}]

# motion stream, west
set stream_in [get_ports {ms_tdata* ms_tvalid ms_tlast ms_tuser*}]
set_input_delay {*}$vclk_edge -max $stream_budget $stream_in
set_input_delay {*}$vclk_edge -min 0 $stream_in
set_output_delay {*}$vclk_edge -max $stream_budget [get_ports ms_tready]
set_output_delay {*}$vclk_edge -min 0 [get_ports ms_tready]

# requests and responses, east
set request_in [get_ports {req_valid req_row* req_col* req_first rsp_ready}]
set request_out [get_ports {req_ready rsp_valid rsp_data*}]
set_input_delay {*}$vclk_edge -max $request_budget $request_in
set_input_delay {*}$vclk_edge -min 0 $request_in
set_output_delay {*}$vclk_edge -max $request_budget $request_out
set_output_delay {*}$vclk_edge -min 0 $request_out

# register ring, north
set_input_delay {*}$ring_edge -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# scan chain ends, south, 500 ps on the tester side whatever the vclk period
set_input_delay {*}$vclk_edge -max 500 [get_ports scan_in*]
set_input_delay {*}$vclk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$vclk_edge -max 500 [get_ports scan_out*]
set_output_delay {*}$vclk_edge -min 0 [get_ports scan_out*]

# resets
set vclk_reset_sync [get_pins {u_vclk_reset_sync.capture*/D}]
set ring_reset_sync [get_pins {u_ring_reset_sync.capture*/D u_cfg_cdc.u_ring_reset_watch.capture*/D}]

# vrst_n is asynchronous at the pin and only feeds its two-flop synchronizer; bound it to one vclk period
set_max_delay -ignore_clock_latency $vclk_period -from [get_ports vrst_n] -to $vclk_reset_sync
# the synchronizer takes any arrival of vrst_n, so there is no hold requirement
set_false_path -hold -from [get_ports vrst_n] -to $vclk_reset_sync
# the bound above times vrst_n; a launch edge of zero lets the timer count its synchronizer as a constrained endpoint
set_input_delay 0 -clock vclk [get_ports vrst_n]
# ring_rst_n is asynchronous at the pin and only feeds two-flop synchronizers, the ring reset and the watch that holds off the commit request in vclk; bound it like vrst_n
set_max_delay -ignore_clock_latency $vclk_period -from [get_ports ring_rst_n] -to $ring_reset_sync
# the synchronizers take any arrival of ring_rst_n, so there is no hold requirement
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync
# the bound above times ring_rst_n; a launch edge of zero lets the timer count its synchronizer as a constrained endpoint
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# crossings between vclk and ring_clk
set request_sync [get_pins {u_cfg_cdc.u_request_sync.capture*/D u_cfg_cdc.u_busy_sync.capture*/D}]
set status_sync [get_pins {u_cfg_node.u_status_sync.capture*/D}]
set pending_setup [get_pins {u_cfg_cdc.pending_w8_m1*/D u_cfg_cdc.pending_h8_m1*/D u_cfg_cdc.pending_sb128*/D u_cfg_cdc.pending_en*/D u_cfg_cdc.pending_sign*/D u_cfg_cdc.pending_cur_dist*/D u_cfg_cdc.pending_ref_dist*/D}]

# the commit request and RING_STATUS bit 0 enter the vclk domain through two-flop synchronizers; one vclk period bounds their latency
set_max_delay -ignore_clock_latency $vclk_period -to $request_sync
# the synchronizers sample an unrelated clock, so there is no hold requirement
set_false_path -hold -to $request_sync
# commit ack and the Gray-coded stream status enter the ring domain through synchronizers; one vclk period keeps the status bits within a ring cycle of each other
set_max_delay -ignore_clock_latency $vclk_period -to $status_sync
# the status synchronizer samples an unrelated clock, so there is no hold requirement
set_false_path -hold -to $status_sync
# the setup is held stable from its last write, at least one packet before the request, until the acknowledge, and the capture follows the synchronized request; two vclk periods is well inside that window
set_max_delay -ignore_clock_latency [expr {2 * $vclk_period}] -from [get_clocks ring_clk] -to $pending_setup
# the captured setup cannot change near the capturing edge, so there is no hold requirement
set_false_path -hold -from [get_clocks ring_clk] -to $pending_setup

# scan hops between the two clocks, on scan inputs that exist from the scan swap on
set ring_scan_inputs {}
set vclk_scan_inputs {}
foreach pin [get_pins -quiet */SI] {
    if {[regexp {^(u_cfg_node\.|u_ring_reset_sync\.|ring_reset\$)} [get_full_name $pin]]} {
        lappend ring_scan_inputs $pin
    } else {
        lappend vclk_scan_inputs $pin
    }
}

# where the ring period is not a whole number of vclk periods, the nearest edges of the two clocks come as close as 1 ps
if {$ring_period % $vclk_period != 0 && [llength $ring_scan_inputs] > 0} {
    # scan_en is 0 in func, so no scan input takes data, and shift times these hops on vclk alone;
    # they keep a bound like the crossings above, since a false path or asynchronous groups would leave them none
    set_max_delay -ignore_clock_latency $vclk_period -from [get_clocks vclk] -to $ring_scan_inputs
    # the hops take no data in func, so there is no hold requirement
    if {[info exists ::mfp_layout_constraints]} {
        # the layout's constraints clock the ring domain by vclk_test too, as in shift, where these hops need hold repair
        set_false_path -hold -from [get_clocks vclk] -through $ring_scan_inputs -to [get_clocks ring_clk]
    } else {
        set_false_path -hold -from [get_clocks vclk] -to $ring_scan_inputs
    }
    # the same hops from ring_clk registers into vclk registers, bounded alike
    set_max_delay -ignore_clock_latency $vclk_period -from [get_clocks ring_clk] -to $vclk_scan_inputs
    # no hold requirement on them either
    set_false_path -hold -from [get_clocks ring_clk] -to $vclk_scan_inputs
}

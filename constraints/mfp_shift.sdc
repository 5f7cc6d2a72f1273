# scan_mode and scan_en are 1 in shift, so the ring clock mux passes vclk and every chain has one clock
set_case_analysis 1 [get_ports scan_mode]
# scan enable held on in shift
set_case_analysis 1 [get_ports scan_en]

# clock
set vclk_period 10000
create_clock -name vclk -period $vclk_period [get_ports vclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]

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

# every port, half the shift period outside
set shift_in [get_ports {ms_tdata* ms_tvalid ms_tlast ms_tuser* req_valid req_row* req_col* req_first rsp_ready ring_in_* scan_in*}]
set shift_out [get_ports {ms_tready req_ready rsp_valid rsp_data* ring_out_* scan_out*}]
set_input_delay {*}$vclk_edge -max [expr {$vclk_period / 2}] $shift_in
set_input_delay {*}$vclk_edge -min 0 $shift_in
set_output_delay {*}$vclk_edge -max [expr {$vclk_period / 2}] $shift_out
set_output_delay {*}$vclk_edge -min 0 $shift_out

# resets
set vclk_reset_sync [get_pins {u_vclk_reset_sync.capture*/D}]
set ring_reset_sync [get_pins {u_ring_reset_sync.capture*/D u_cfg_cdc.u_ring_reset_watch.capture*/D}]

# vrst_n is asynchronous at the pin and only feeds its two-flop synchronizer; bound it to one shift period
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
set_input_delay 0 -clock vclk [get_ports ring_rst_n]

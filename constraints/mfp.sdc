# the functional constraints, with the layout's form of their exceptions where it differs
set ::mfp_layout_constraints 1
source [file join [file dirname [info script]] mfp_func.sdc]

# both test inputs stay free in the layout flow, so that the scan paths and the vclk-clocked ring domain of shift get hold repair too
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# vclk reaches the ring domain through the test input of the clock mux; a clock of its own there lets it be kept apart from ring_clk
create_generated_clock -name vclk_test -source [get_ports vclk] -divide_by 1 [get_pins u_ring_clock.u_mux/A1]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks vclk_test]
}
# the mux passes either ring_clk or vclk_test, never both
set_clock_groups -physically_exclusive -group [get_clocks ring_clk] -group [get_clocks vclk_test]

# scan enable, south
set_input_delay {*}$vclk_edge -max [expr {$vclk_period / 2}] [get_ports scan_en]
set_input_delay {*}$vclk_edge -min 0 [get_ports scan_en]

# scan_en is 0 whenever ring_clk clocks the ring domain, and in shift vclk_test clocks it instead
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# in shift the ring node's ports are timed on vclk, which reaches their registers through vclk_test, so their hold
# is repaired against vclk too; release 1.0's layout is held to its checksum and was closed without these
if {[info exists ::env(MFP_LAYOUT_SHIFT_RING_PORTS)] && $::env(MFP_LAYOUT_SHIFT_RING_PORTS)} {
    set_input_delay {*}$vclk_edge -min 0 -add_delay [get_ports ring_in_*]
    set_output_delay {*}$vclk_edge -min 0 -add_delay [get_ports ring_out_*]
}

# DEF and netlist of a stage for the checks and the equivalence proof
read_db $::env(RESULTS_DIR)/$::env(MFP_VIEWS).odb
write_def $::env(RESULTS_DIR)/$::env(MFP_VIEWS).def
# taps have no function and no model
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(RESULTS_DIR)/$::env(MFP_VIEWS).v

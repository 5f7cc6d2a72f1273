source [file join [file dirname [info script]] ../../scripts/measure_common.tcl]
source [file join [file dirname [info script]] ../../scripts/scan_chains.tcl]

set block [read_layout [input_file MFP_CASE_DEF scan_case] scan_case]
set moved [setting MFP_CASE_FLOPS 40]
set offset 100
set from [lindex [scan_chain $block 0] 0]
set to [lindex [scan_chain $block 1] 0]
if { [llength $from] < $offset + $moved + 1 || [llength $to] < $offset + 1 } {
  abandon scan_case "chains 0 and 1 are too short for the edit"
}

# a run of flops from chain 0 moves in front of flop 100 of chain 1, so neither chain breaks
set first [[lindex $from $offset] findITerm SI]
set after [[lindex $from [expr { $offset + $moved }]] findITerm SI]
set target [[lindex $to $offset] findITerm SI]
set first_net [$first getNet]
set after_net [$after getNet]
set target_net [$target getNet]
$first disconnect
$after disconnect
$target disconnect
$first connect $target_net
$after connect $first_net
$target connect $after_net

write_def $::env(MFP_CASE_OUT)

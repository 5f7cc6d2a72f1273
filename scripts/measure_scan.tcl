source [file join [file dirname [info script]] measure_common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set chain_count [setting MFP_SCAN_CHAINS 12]
set spread_limit [setting MFP_SCAN_SPREAD 0.05]
set targets {scan_chains scan_balance}

set block [read_layout [input_file MFP_MEASURE_DEF $targets] $targets]

set scan_flops 0
set spare_flops 0
set untied_spares [dict create]
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [spare_flop $inst] } {
    incr spare_flops
  } elseif { [scan_flop $inst] } {
    incr scan_flops
    if { [spare_name $inst] } {
      dict set untied_spares [$inst getName] [spare_fault $inst]
    }
  } elseif { [$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]] } {
    lappend other_flops [$inst getName]
  }
}
if { $scan_flops == 0 } {
  abandon $targets "no scan flops in the layout"
}

set lengths {}
set faults {}
for { set index 0 } { $index < $chain_count } { incr index } {
  lassign [scan_chain $block $index] flops end fault
  if { $fault != "" } {
    lappend faults "chain $index: $fault"
  } elseif { $end != "scan_out\[$index\]" } {
    lappend faults "chain $index ends at $end"
  }
  figure scan_chain_${index}_flops [llength $flops]
  lappend lengths [llength $flops]
  foreach inst $flops {
    dict unset untied_spares [$inst getName]
  }
}
set chained [tcl::mathop::+ {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
figure scan_flops $scan_flops
figure scan_flops_unchained [expr { $scan_flops - $chained }]
figure scan_flops_other [llength $other_flops]
figure scan_chain_longest $longest
figure scan_chain_shortest $shortest
if { $spare_flops > 0 } {
  figure scan_flops_spare $spare_flops
  puts "NOTE scan_flops_spare $spare_flops spare flops, unscanned and tied constant: $spare_reason"
}

if { $chained != $scan_flops } {
  lappend faults "the chains hold $chained of $scan_flops scan flops"
}
if { [llength $other_flops] > 0 } {
  lappend faults "[llength $other_flops] flops without scan, first [lindex $other_flops 0]"
}
lappend faults {*}[dict values $untied_spares]
target scan_chains [expr { [llength $faults] == 0 }] \
  [expr { [llength $faults] ? [join $faults "; "] : "$chain_count chains from scan_in to scan_out hold all $scan_flops scan flops" }]

# a broken chain has no length to compare
if { $longest == 0 || [lsearch -glob $faults "chain *"] >= 0 } {
  target scan_balance 0 "not measured, a chain is broken"
} else {
  set spread [expr { double($longest - $shortest) / $longest }]
  figure scan_spread_pct [format %.2f [expr { 100 * $spread }]]
  target scan_balance [expr { $spread <= $spread_limit }] \
    [format "%d to %d flops, spread %.2f%% against %.1f%%" $shortest $longest [expr { 100 * $spread }] [expr { 100 * $spread_limit }]]
}

finish

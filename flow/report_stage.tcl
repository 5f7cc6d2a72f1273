# timing of a stage at both corners, with the tree marked built, and its clock skew
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MFP_REPORT_DB).odb $::env(MFP_REPORT_DB).sdc
if { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set reports $::env(REPORTS_DIR)
set stem $::env(MFP_REPORT_DB)
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/${stem}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/${stem}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stem}_electrical.rpt

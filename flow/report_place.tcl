# placed timing at both corners, and a trial global route for congestion
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/3_place_paths.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $reports/3_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# the congestion that routing will meet, from a copy of the routes that is not saved
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
estimate_parasitics -global_routing
report_tns
report_wns

name,figure,value
mfp,bench_load_cycles,110
mfp,bench_request_rate_pct,100
mfp,bench_worst_latency_cycles,5
mfp,cell_area_um2,5856.68
mfp,core_area_um2,12401.6
mfp,die_area_um2,12897.2
mfp,excepted_endpoints,464
mfp,exceptions,18
mfp,hold_slack_ns,0.009265
mfp,max_delays_ns,13
mfp,period_ns,1
mfp,power_mw,16.2291
mfp,setup_slack_ns,0.03595
mfp,synth_cells,33704
mfp,timed_endpoints,31318
mfp,wire_length_um,213829
mfp-eco,bench_load_cycles,110
mfp-eco,bench_request_rate_pct,100
mfp-eco,bench_worst_latency_cycles,5
mfp-eco,cell_area_um2,5856.68
mfp-eco,core_area_um2,12401.6
mfp-eco,die_area_um2,12897.2
mfp-eco,excepted_endpoints,464
mfp-eco,exceptions,18
mfp-eco,hold_slack_ns,0.009245
mfp-eco,max_delays_ns,13
mfp-eco,period_ns,1
mfp-eco,power_mw,16.205
mfp-eco,setup_slack_ns,0.026611
mfp-eco,synth_cells,33704
mfp-eco,timed_endpoints,31318
mfp-eco,wire_length_um,213829

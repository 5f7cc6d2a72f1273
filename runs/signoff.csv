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

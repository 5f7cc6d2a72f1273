name,figure,value
mfp,bench_load_cycles,110
mfp,bench_request_rate_pct,100
mfp,bench_worst_latency_cycles,5
mfp,cell_area_um2,5881.25
mfp,core_area_um2,12401.6
mfp,die_area_um2,12897.2
mfp,excepted_endpoints,466
mfp,exceptions,18
mfp,hold_slack_ns,0.006754
mfp,max_delays_ns,13
mfp,period_ns,1
mfp,power_mw,16.1626
mfp,setup_slack_ns,0.034474
mfp,synth_cells,34356
mfp,timed_endpoints,31522
mfp,wire_length_um,215143
mfp-eco,bench_load_cycles,110
mfp-eco,bench_request_rate_pct,100
mfp-eco,bench_worst_latency_cycles,5
mfp-eco,cell_area_um2,5881.25
mfp-eco,core_area_um2,12401.6
mfp-eco,die_area_um2,12897.2
mfp-eco,excepted_endpoints,466
mfp-eco,exceptions,18
mfp-eco,hold_slack_ns,0.006754
mfp-eco,max_delays_ns,13
mfp-eco,period_ns,1
mfp-eco,power_mw,16.1522
mfp-eco,setup_slack_ns,0.02592
mfp-eco,synth_cells,34356
mfp-eco,timed_endpoints,31522
mfp-eco,wire_length_um,215143
mfp-resetflag,bench_load_cycles,110
mfp-resetflag,bench_request_rate_pct,100
mfp-resetflag,bench_worst_latency_cycles,5
mfp-resetflag,cell_area_um2,6007.38
mfp-resetflag,core_area_um2,12401.6
mfp-resetflag,die_area_um2,12897.2
mfp-resetflag,excepted_endpoints,484
mfp-resetflag,exceptions,22
mfp-resetflag,hold_slack_ns,0.004464
mfp-resetflag,max_delays_ns,13
mfp-resetflag,period_ns,1
mfp-resetflag,power_mw,16.1635
mfp-resetflag,setup_slack_ns,0.025835
mfp-resetflag,synth_cells,34360
mfp-resetflag,timed_endpoints,31598
mfp-resetflag,wire_length_um,217588
mfp-spare,bench_load_cycles,110
mfp-spare,bench_request_rate_pct,100
mfp-spare,bench_worst_latency_cycles,5
mfp-spare,cell_area_um2,6007.38
mfp-spare,core_area_um2,12401.6
mfp-spare,die_area_um2,12897.2
mfp-spare,excepted_endpoints,480
mfp-spare,exceptions,22
mfp-spare,hold_slack_ns,0.004443
mfp-spare,max_delays_ns,13
mfp-spare,period_ns,1
mfp-spare,power_mw,16.1612
mfp-spare,setup_slack_ns,0.025835
mfp-spare,synth_cells,34380
mfp-spare,timed_endpoints,31578
mfp-spare,wire_length_um,217316
mfp-status,bench_load_cycles,110
mfp-status,bench_request_rate_pct,100
mfp-status,bench_worst_latency_cycles,5
mfp-status,cell_area_um2,5903.51
mfp-status,core_area_um2,12401.6
mfp-status,die_area_um2,12897.2
mfp-status,excepted_endpoints,480
mfp-status,exceptions,22
mfp-status,hold_slack_ns,0.004249
mfp-status,max_delays_ns,13
mfp-status,period_ns,1
mfp-status,power_mw,16.1595
mfp-status,setup_slack_ns,0.02592
mfp-status,synth_cells,34380
mfp-status,timed_endpoints,31578
mfp-status,wire_length_um,216572
mfp_compact,bench_load_cycles,110
mfp_compact,bench_request_rate_pct,100
mfp_compact,bench_worst_latency_cycles,5
mfp_compact,cell_area_um2,5869.65
mfp_compact,core_area_um2,10852.6
mfp_compact,die_area_um2,11316.5
mfp_compact,excepted_endpoints,466
mfp_compact,exceptions,18
mfp_compact,hold_slack_ns,0.012426
mfp_compact,max_delays_ns,13
mfp_compact,period_ns,1
mfp_compact,power_mw,16.2259
mfp_compact,setup_slack_ns,0.032671
mfp_compact,synth_cells,34356
mfp_compact,timed_endpoints,31522
mfp_compact,wire_length_um,201246
mfp_compact-eco,bench_load_cycles,110
mfp_compact-eco,bench_request_rate_pct,100
mfp_compact-eco,bench_worst_latency_cycles,5
mfp_compact-eco,cell_area_um2,5869.65
mfp_compact-eco,core_area_um2,10852.6
mfp_compact-eco,die_area_um2,11316.5
mfp_compact-eco,excepted_endpoints,466
mfp_compact-eco,exceptions,18
mfp_compact-eco,hold_slack_ns,0.012722
mfp_compact-eco,max_delays_ns,13
mfp_compact-eco,period_ns,1
mfp_compact-eco,power_mw,16.1524
mfp_compact-eco,setup_slack_ns,0.020904
mfp_compact-eco,synth_cells,34356
mfp_compact-eco,timed_endpoints,31522
mfp_compact-eco,wire_length_um,201246
mfp_fast,bench_load_cycles,111
mfp_fast,bench_request_rate_pct,100
mfp_fast,bench_worst_latency_cycles,5
mfp_fast,cell_area_um2,6558.17
mfp_fast,core_area_um2,12401.6
mfp_fast,die_area_um2,12897.2
mfp_fast,excepted_endpoints,650
mfp_fast,exceptions,22
mfp_fast,hold_slack_ns,0.013772
mfp_fast,max_delays_ns,12.727
mfp_fast,period_ns,0.909
mfp_fast,power_mw,18.0301
mfp_fast,setup_slack_ns,0.031083
mfp_fast,synth_cells,35413
mfp_fast,timed_endpoints,32964
mfp_fast,wire_length_um,220741
mfp_fast-eco,bench_load_cycles,111
mfp_fast-eco,bench_request_rate_pct,100
mfp_fast-eco,bench_worst_latency_cycles,5
mfp_fast-eco,cell_area_um2,6558.17
mfp_fast-eco,core_area_um2,12401.6
mfp_fast-eco,die_area_um2,12897.2
mfp_fast-eco,excepted_endpoints,650
mfp_fast-eco,exceptions,22
mfp_fast-eco,hold_slack_ns,0.013333
mfp_fast-eco,max_delays_ns,12.727
mfp_fast-eco,period_ns,0.909
mfp_fast-eco,power_mw,17.9804
mfp_fast-eco,setup_slack_ns,0.021464
mfp_fast-eco,synth_cells,35413
mfp_fast-eco,timed_endpoints,32964
mfp_fast-eco,wire_length_um,220741

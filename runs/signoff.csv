name,figure,value
l2_bank,bench_hot_atomic_interval_cycles,1
l2_bank,bench_load_latency_cycles,8
l2_bank,bench_requests_per_cycle,6.35
l2_bank,bench_workload_end_ns,2990.1
l2_bank,bench_workload_start_ns,491.1
l2_bank,cell_area_um2,1610.81
l2_bank,core_area_um2,3474.94
l2_bank,die_area_um2,11253.4
l2_bank,excepted_endpoints,0
l2_bank,exceptions,4
l2_bank,hold_slack_ns,0.004418
l2_bank,period_ns,0.833
l2_bank,power_mw,55.6654
l2_bank,setup_slack_ns,0.01845
l2_bank,synth_cells,7959
l2_bank,timed_endpoints,9964
l2_bank,wire_length_um,90348.5
stronsay_l2,bench_hot_atomic_interval_cycles,1
stronsay_l2,bench_load_latency_cycles,8
stronsay_l2,bench_requests_per_cycle,6.35
stronsay_l2,bench_workload_end_ns,2990.1
stronsay_l2,bench_workload_start_ns,491.1
stronsay_l2,cell_area_um2,16404.4
stronsay_l2,core_area_um2,161235
stronsay_l2,die_area_um2,161235
stronsay_l2,excepted_endpoints,10440
stronsay_l2,exceptions,17
stronsay_l2,hold_slack_ns,0.002043
stronsay_l2,max_delays_ns,4.166
stronsay_l2,period_ns,0.833
stronsay_l2,power_mw,494.959
stronsay_l2,setup_slack_ns,0.007304
stronsay_l2,synth_cells,66887
stronsay_l2,timed_endpoints,82114
stronsay_l2,wire_length_um,2.13409e+06

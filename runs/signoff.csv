name,figure,value
stub_pair_filter,bench_cycles,2592
stub_pair_filter,bench_latency_after_stall_cycles,11
stub_pair_filter,bench_latency_cycles,11
stub_pair_filter,bench_latency_word1_cycles,12
stub_pair_filter,bench_pairs_per_cycle,1
stub_pair_filter,bench_workload_pairs,2415
stub_pair_filter,bench_workload_queue_drops,2385
stub_pair_filter,cell_area_um2,530483
stub_pair_filter,core_area_um2,2.5649e+06
stub_pair_filter,die_area_um2,2.63747e+06
stub_pair_filter,excepted_endpoints,2940
stub_pair_filter,exceptions,8
stub_pair_filter,hold_slack_ns,0.088722
stub_pair_filter,max_delays_ns,10
stub_pair_filter,period_ns,12.5
stub_pair_filter,power_mw,129.132
stub_pair_filter,setup_slack_ns,0.301723
stub_pair_filter,synth_cells,39777
stub_pair_filter,timed_endpoints,56355
stub_pair_filter,wire_length_um,3.29854e+06
stub_pair_filter_a1,bench_cycles,2592
stub_pair_filter_a1,bench_latency_after_stall_cycles,11
stub_pair_filter_a1,bench_latency_cycles,11
stub_pair_filter_a1,bench_latency_word1_cycles,12
stub_pair_filter_a1,bench_pairs_per_cycle,1
stub_pair_filter_a1,bench_workload_pairs,2415
stub_pair_filter_a1,bench_workload_queue_drops,2385
stub_pair_filter_a1,cell_area_um2,530483
stub_pair_filter_a1,core_area_um2,2.5649e+06
stub_pair_filter_a1,die_area_um2,2.63747e+06
stub_pair_filter_a1,excepted_endpoints,3004
stub_pair_filter_a1,exceptions,8
stub_pair_filter_a1,hold_slack_ns,0.090182
stub_pair_filter_a1,max_delays_ns,10
stub_pair_filter_a1,period_ns,12.5
stub_pair_filter_a1,power_mw,129.222
stub_pair_filter_a1,setup_slack_ns,0.301723
stub_pair_filter_a1,synth_cells,40706
stub_pair_filter_a1,timed_endpoints,56403
stub_pair_filter_a1,wire_length_um,3.31727e+06
stub_pair_filter_revb,bench_backlog_latency_cycles,12
stub_pair_filter_revb,bench_cycles,2592
stub_pair_filter_revb,bench_latency_after_stall_cycles,11
stub_pair_filter_revb,bench_latency_cycles,11
stub_pair_filter_revb,bench_latency_word1_cycles,12
stub_pair_filter_revb,bench_pairs_per_cycle,1
stub_pair_filter_revb,bench_workload_pairs,2415
stub_pair_filter_revb,bench_workload_queue_drops,2385
stub_pair_filter_revb,cell_area_um2,550975
stub_pair_filter_revb,core_area_um2,2.5649e+06
stub_pair_filter_revb,die_area_um2,2.63747e+06
stub_pair_filter_revb,excepted_endpoints,4092
stub_pair_filter_revb,exceptions,8
stub_pair_filter_revb,hold_slack_ns,0.107392
stub_pair_filter_revb,max_delays_ns,10
stub_pair_filter_revb,period_ns,12.5
stub_pair_filter_revb,power_mw,134.777
stub_pair_filter_revb,setup_slack_ns,0.086851
stub_pair_filter_revb,synth_cells,42084
stub_pair_filter_revb,timed_endpoints,58714
stub_pair_filter_revb,wire_length_um,3.57691e+06

name,figure,value
stub_pair_filter,bench_cycles,2592
stub_pair_filter,bench_latency_after_stall_cycles,11
stub_pair_filter,bench_latency_cycles,11
stub_pair_filter,bench_latency_word1_cycles,12
stub_pair_filter,bench_pairs_per_cycle,1
stub_pair_filter,bench_workload_pairs,2415
stub_pair_filter,bench_workload_queue_drops,2385
stub_pair_filter,cell_area_um2,512821
stub_pair_filter,core_area_um2,2.5649e+06
stub_pair_filter,die_area_um2,2.63747e+06
stub_pair_filter,excepted_endpoints,1282
stub_pair_filter,exceptions,6
stub_pair_filter,hold_slack_ns,0.09028
stub_pair_filter,max_delays_ns,10
stub_pair_filter,period_ns,12.5
stub_pair_filter,power_mw,127.014
stub_pair_filter,setup_slack_ns,0.121476
stub_pair_filter,synth_cells,39032
stub_pair_filter,timed_endpoints,36837
stub_pair_filter,wire_length_um,3.14334e+06
stub_pair_filter_revb,bench_backlog_latency_cycles,12
stub_pair_filter_revb,bench_cycles,2592
stub_pair_filter_revb,bench_latency_after_stall_cycles,11
stub_pair_filter_revb,bench_latency_cycles,11
stub_pair_filter_revb,bench_latency_word1_cycles,12
stub_pair_filter_revb,bench_pairs_per_cycle,1
stub_pair_filter_revb,bench_workload_pairs,2415
stub_pair_filter_revb,bench_workload_queue_drops,2385
stub_pair_filter_revb,cell_area_um2,532894
stub_pair_filter_revb,core_area_um2,2.5649e+06
stub_pair_filter_revb,die_area_um2,2.63747e+06
stub_pair_filter_revb,excepted_endpoints,1992
stub_pair_filter_revb,exceptions,6
stub_pair_filter_revb,hold_slack_ns,0.112481
stub_pair_filter_revb,max_delays_ns,10
stub_pair_filter_revb,period_ns,12.5
stub_pair_filter_revb,power_mw,132.998
stub_pair_filter_revb,setup_slack_ns,0.115587
stub_pair_filter_revb,synth_cells,41040
stub_pair_filter_revb,timed_endpoints,38361
stub_pair_filter_revb,wire_length_um,3.31952e+06

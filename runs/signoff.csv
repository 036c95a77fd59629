name,figure,value
rce_engine,bench_credit_loop_reads_per_kcycle,1000
rce_engine,bench_cycles,3011
rce_engine,bench_full_port_toggle_bits,64
rce_engine,bench_full_reads_per_kcycle,1000
rce_engine,bench_full_requests_per_kcycle,4000
rce_engine,bench_full_response_toggle_bits,64
rce_engine,bench_full_responses_per_kcycle,1000
rce_engine,bench_high_port_toggle_bits,64
rce_engine,bench_high_reads_per_kcycle,1000
rce_engine,bench_high_requests_per_kcycle,4000
rce_engine,bench_high_response_toggle_bits,64
rce_engine,bench_high_responses_per_kcycle,1000
rce_engine,bench_hit_interval_cycles,1
rce_engine,bench_port_toggle_bits,64
rce_engine,bench_read_latency_cycles,6
rce_engine,bench_reads_per_kcycle,570
rce_engine,bench_requests_per_kcycle,2284
rce_engine,bench_response_latency_cycles,7
rce_engine,bench_response_toggle_bits,64
rce_engine,bench_responses_per_kcycle,570
rce_engine,bench_two_tile_reads_per_kcycle,1000
rce_engine,bench_two_tile_requests_per_kcycle,1000
rce_engine,bench_two_tile_responses_per_kcycle,1000
rce_engine,bench_workload_end_ns,1514
rce_engine,bench_workload_latency_cycles,26
rce_engine,bench_workload_start_ns,1070
rce_engine,cell_area_um2,5868.03
rce_engine,core_area_um2,115293
rce_engine,die_area_um2,116066
rce_engine,excepted_endpoints,1260
rce_engine,exceptions,8
rce_engine,hold_slack_ns,0.005546
rce_engine,max_delays_ns,0.888
rce_engine,period_ns,0.888
rce_engine,power_mw,100.08
rce_engine,setup_slack_ns,0.005507
rce_engine,synth_cells,24744
rce_engine,timed_endpoints,30963
rce_engine,wire_length_um,912454
rce_tile,bench_credit_loop_reads_per_kcycle,1000
rce_tile,bench_cycles,2797
rce_tile,bench_full_port_toggle_bits,64
rce_tile,bench_full_reads_per_kcycle,1000
rce_tile,bench_full_requests_per_kcycle,4000
rce_tile,bench_full_response_toggle_bits,64
rce_tile,bench_full_responses_per_kcycle,1000
rce_tile,bench_high_port_toggle_bits,64
rce_tile,bench_high_reads_per_kcycle,1000
rce_tile,bench_high_requests_per_kcycle,4000
rce_tile,bench_high_response_toggle_bits,64
rce_tile,bench_high_responses_per_kcycle,1000
rce_tile,bench_hit_interval_cycles,1
rce_tile,bench_port_toggle_bits,64
rce_tile,bench_read_latency_cycles,6
rce_tile,bench_reads_per_kcycle,570
rce_tile,bench_requests_per_kcycle,2284
rce_tile,bench_response_latency_cycles,7
rce_tile,bench_response_toggle_bits,64
rce_tile,bench_responses_per_kcycle,570
rce_tile,bench_two_tile_reads_per_kcycle,1000
rce_tile,bench_two_tile_requests_per_kcycle,1000
rce_tile,bench_two_tile_responses_per_kcycle,1000
rce_tile,bench_workload_end_ns,2092
rce_tile,bench_workload_latency_cycles,26
rce_tile,bench_workload_start_ns,1648
rce_tile,cell_area_um2,5231.76
rce_tile,core_area_um2,8940.22
rce_tile,die_area_um2,9132.91
rce_tile,excepted_endpoints,0
rce_tile,exceptions,2
rce_tile,hold_slack_ns,-0.00054
rce_tile,period_ns,0.888
rce_tile,power_mw,6.68324
rce_tile,setup_slack_ns,0.000748
rce_tile,synth_cells,31336
rce_tile,timed_endpoints,23882
rce_tile,wire_length_um,265405

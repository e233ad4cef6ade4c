name,figure,value
encap_pipe,bench_cycles,6773
encap_pipe,bench_latency_max_cycles,7
encap_pipe,bench_latency_min_cycles,7
encap_pipe,bench_records_per_cycle,1
encap_pipe,bench_workload_end_ns,6747
encap_pipe,bench_workload_start_ns,4347
encap_pipe,cell_area_um2,3868.19
encap_pipe,core_area_um2,19229.7
encap_pipe,die_area_um2,19468.6
encap_pipe,excepted_endpoints,8
encap_pipe,exceptions,4
encap_pipe,hold_slack_ns,0.008286
encap_pipe,period_ns,1
encap_pipe,power_mw,24.8307
encap_pipe,setup_slack_ns,0.154786
encap_pipe,synth_cells,26141
encap_pipe,timed_endpoints,11594
encap_pipe,wire_length_um,314614

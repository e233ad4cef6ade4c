name,figure,value
encap_pipe,bench_cycles,6773
encap_pipe,bench_latency_max_cycles,7
encap_pipe,bench_latency_min_cycles,7
encap_pipe,bench_records_per_cycle,1
encap_pipe,bench_workload_end_ns,6747
encap_pipe,bench_workload_start_ns,4347
encap_pipe,cell_area_um2,3662.63
encap_pipe,core_area_um2,19229.7
encap_pipe,die_area_um2,19468.6
encap_pipe,excepted_endpoints,8
encap_pipe,exceptions,4
encap_pipe,hold_slack_ns,0.004827
encap_pipe,period_ns,1
encap_pipe,power_mw,24.7543
encap_pipe,setup_slack_ns,0.113435
encap_pipe,synth_cells,26182
encap_pipe,timed_endpoints,11594
encap_pipe,wire_length_um,327229
encap_pipe_eco,bench_cycles,6773
encap_pipe_eco,bench_latency_max_cycles,7
encap_pipe_eco,bench_latency_min_cycles,7
encap_pipe_eco,bench_records_per_cycle,1
encap_pipe_eco,bench_workload_end_ns,6747
encap_pipe_eco,bench_workload_start_ns,4347
encap_pipe_eco,cell_area_growth,1.0145
encap_pipe_eco,cell_area_um2,3720.54
encap_pipe_eco,core_area_um2,19229.7
encap_pipe_eco,die_area_um2,19468.6
encap_pipe_eco,excepted_endpoints,8
encap_pipe_eco,exceptions,4
encap_pipe_eco,hold_slack_ns,0.009591
encap_pipe_eco,period_ns,1
encap_pipe_eco,power_mw,24.8097
encap_pipe_eco,setup_slack_ns,0.112052
encap_pipe_eco,synth_cells,26254
encap_pipe_eco,timed_endpoints,11658
encap_pipe_eco,wire_length_um,333699
quinag_encap,bench_cycles,6773
quinag_encap,bench_latency_max_cycles,7
quinag_encap,bench_latency_min_cycles,7
quinag_encap,bench_records_per_cycle,1
quinag_encap,bench_workload_end_ns,6747
quinag_encap,bench_workload_start_ns,4347
quinag_encap,cell_area_um2,2769.57
quinag_encap,core_area_um2,152261
quinag_encap,die_area_um2,154086
quinag_encap,excepted_endpoints,48
quinag_encap,exceptions,4
quinag_encap,hold_slack_ns,0.00605
quinag_encap,latency_spread_cycles,0
quinag_encap,period_ns,1
quinag_encap,power_mw,116.578
quinag_encap,setup_slack_ns,0.014322
quinag_encap,synth_cells,11393
quinag_encap,timed_endpoints,25356
quinag_encap,wire_length_um,484625
quinag_encap_eco,bench_cycles,6773
quinag_encap_eco,bench_latency_max_cycles,7
quinag_encap_eco,bench_latency_min_cycles,7
quinag_encap_eco,bench_records_per_cycle,1
quinag_encap_eco,bench_workload_end_ns,6747
quinag_encap_eco,bench_workload_start_ns,4347
quinag_encap_eco,cell_area_um2,2773.35
quinag_encap_eco,core_area_um2,152261
quinag_encap_eco,die_area_um2,154086
quinag_encap_eco,excepted_endpoints,48
quinag_encap_eco,exceptions,4
quinag_encap_eco,hold_slack_ns,0.008372
quinag_encap_eco,latency_spread_cycles,0
quinag_encap_eco,period_ns,1
quinag_encap_eco,power_mw,116.804
quinag_encap_eco,setup_slack_ns,0.014209
quinag_encap_eco,synth_cells,11393
quinag_encap_eco,timed_endpoints,25356
quinag_encap_eco,wire_length_um,484636

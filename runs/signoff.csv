name,figure,value
creede_dsc,bench_average_chunk_bytes,261.7
creede_dsc,bench_decision_latency_max,12
creede_dsc,bench_stream_bytes_per_cycle,8
creede_dsc,bench_stream_delay_cycles,1024
creede_dsc,cell_area_um2,14498.6
creede_dsc,core_area_um2,50753
creede_dsc,die_area_um2,52836.2
creede_dsc,excepted_endpoints,9225
creede_dsc,exceptions,14
creede_dsc,hold_slack_ns,0.002852
creede_dsc,max_delays_ns,0.943
creede_dsc,period_ns,0.943
creede_dsc,power_mw,167.802
creede_dsc,setup_slack_ns,0.001023
creede_dsc,synth_cells,76193
creede_dsc,timed_endpoints,94193
creede_dsc,wire_length_um,795765
creede_dsc_eco,bench_average_chunk_bytes,255.2
creede_dsc_eco,bench_decision_latency_max,12
creede_dsc_eco,bench_stream_bytes_per_cycle,8
creede_dsc_eco,bench_stream_delay_cycles,1024
creede_dsc_eco,cell_area_um2,14409.3
creede_dsc_eco,core_area_um2,50753
creede_dsc_eco,die_area_um2,52836.2
creede_dsc_eco,excepted_endpoints,9215
creede_dsc_eco,exceptions,14
creede_dsc_eco,hold_slack_ns,0.002737
creede_dsc_eco,max_delays_ns,0.943
creede_dsc_eco,period_ns,0.943
creede_dsc_eco,power_mw,168.162
creede_dsc_eco,setup_slack_ns,0.008315
creede_dsc_eco,synth_cells,75827
creede_dsc_eco,timed_endpoints,93544
creede_dsc_eco,wire_length_um,801868

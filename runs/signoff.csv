name,figure,value
comber_ppe,bench_cycles,12894
comber_ppe,bench_hit_latency_cycles,7
comber_ppe,bench_promote_lines_per_cycle,0.33
comber_ppe,bench_promote_reads_in_flight,19
comber_ppe,bench_read_bytes_per_cycle,31.97
comber_ppe,bench_sensor_pulses_converted,3
comber_ppe,bench_slice_compressed_lines_per_cycle,0.819
comber_ppe,bench_slice_raw_lines_per_cycle,0.821
comber_ppe,bench_steady_end_ns,6966.4
comber_ppe,bench_steady_start_ns,3194.4
comber_ppe,bench_table_entries_peak,16
comber_ppe,bench_table_full_merges,5
comber_ppe,bench_table_stop_cycles,30
comber_ppe,bench_write_bytes_per_cycle,32
comber_ppe,bench_write_lines_held_peak,20
comber_ppe,cell_area_um2,3783.99
comber_ppe,core_area_um2,125829
comber_ppe,die_area_um2,125829
comber_ppe,excepted_endpoints,3970
comber_ppe,exceptions,9
comber_ppe,hold_slack_ns,0.006846
comber_ppe,max_delays_ns,5.943
comber_ppe,period_ns,0.943
comber_ppe,power_mw,192.675
comber_ppe,setup_slack_ns,0.025434
comber_ppe,synth_cells,12920
comber_ppe,timed_endpoints,37408
comber_ppe,wire_length_um,363076
ppe_slice,bench_cycles,12894
ppe_slice,bench_hit_latency_cycles,7
ppe_slice,bench_promote_lines_per_cycle,0.33
ppe_slice,bench_promote_reads_in_flight,19
ppe_slice,bench_read_bytes_per_cycle,31.97
ppe_slice,bench_sensor_pulses_converted,3
ppe_slice,bench_slice_compressed_lines_per_cycle,0.819
ppe_slice,bench_slice_raw_lines_per_cycle,0.821
ppe_slice,bench_steady_end_ns,6966.4
ppe_slice,bench_steady_start_ns,3194.4
ppe_slice,bench_table_entries_peak,16
ppe_slice,bench_table_full_merges,5
ppe_slice,bench_table_stop_cycles,30
ppe_slice,bench_write_bytes_per_cycle,32
ppe_slice,bench_write_lines_held_peak,20
ppe_slice,cell_area_um2,7409.94
ppe_slice,core_area_um2,25088.8
ppe_slice,die_area_um2,25395.8
ppe_slice,excepted_endpoints,0
ppe_slice,exceptions,1
ppe_slice,hold_slack_ns,0.003804
ppe_slice,period_ns,0.943
ppe_slice,power_mw,46.2206
ppe_slice,setup_slack_ns,0.001985
ppe_slice,synth_cells,41433
ppe_slice,timed_endpoints,45865
ppe_slice,wire_length_um,626365

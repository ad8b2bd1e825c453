name,figure,value
l2pc_slice,bench_fill_round_trip_cycles,250
l2pc_slice,bench_hit_latency_cycles,9
l2pc_slice,bench_invalidate_requests_per_cycle,1
l2pc_slice,bench_miss_entries,10
l2pc_slice,bench_miss_interval_cycles,25
l2pc_slice,bench_port_requests_per_cycle,4
l2pc_slice,bench_replacement_reset_handshakes,366
l2pc_slice,bench_saturation_line_writes,207
l2pc_slice,bench_slice_requests_per_cycle,1
l2pc_slice,bench_workload_cycles,7664
l2pc_slice,bench_workload_line_reads,1435
l2pc_slice,bench_workload_line_writes,231
l2pc_slice,bench_workload_requests,12000
l2pc_slice,bench_writeback_lookups,27
l2pc_slice,cell_area_um2,5340
l2pc_slice,core_area_um2,10637.6
l2pc_slice,die_area_um2,20346.7
l2pc_slice,excepted_endpoints,0
l2pc_slice,exceptions,4
l2pc_slice,hold_slack_ns,0.006174
l2pc_slice,period_ns,0.909
l2pc_slice,power_mw,92.3742
l2pc_slice,setup_slack_ns,0.010134
l2pc_slice,synth_cells,25537
l2pc_slice,timed_endpoints,33242
l2pc_slice,wire_length_um,407309
l2pc_slice_eco,bench_fill_round_trip_cycles,250
l2pc_slice_eco,bench_hit_latency_cycles,9
l2pc_slice_eco,bench_invalidate_requests_per_cycle,1
l2pc_slice_eco,bench_miss_entries,10
l2pc_slice_eco,bench_miss_interval_cycles,25
l2pc_slice_eco,bench_port_requests_per_cycle,4
l2pc_slice_eco,bench_replacement_reset_handshakes,366
l2pc_slice_eco,bench_saturation_line_writes,207
l2pc_slice_eco,bench_slice_requests_per_cycle,1
l2pc_slice_eco,bench_workload_cycles,7664
l2pc_slice_eco,bench_workload_line_reads,1435
l2pc_slice_eco,bench_workload_line_writes,231
l2pc_slice_eco,bench_workload_requests,12000
l2pc_slice_eco,bench_writeback_lookups,27
l2pc_slice_eco,cell_area_um2,5485.29
l2pc_slice_eco,core_area_um2,10637.6
l2pc_slice_eco,die_area_um2,20346.7
l2pc_slice_eco,excepted_endpoints,0
l2pc_slice_eco,exceptions,4
l2pc_slice_eco,hold_slack_ns,0.004474
l2pc_slice_eco,period_ns,0.909
l2pc_slice_eco,power_mw,92.5705
l2pc_slice_eco,setup_slack_ns,0.00563
l2pc_slice_eco,synth_cells,25911
l2pc_slice_eco,timed_endpoints,33458
l2pc_slice_eco,wire_length_um,430952
l2pc_slice_g1200,bench_fill_round_trip_cycles,250
l2pc_slice_g1200,bench_hit_latency_cycles,9
l2pc_slice_g1200,bench_invalidate_requests_per_cycle,1
l2pc_slice_g1200,bench_miss_entries,10
l2pc_slice_g1200,bench_miss_interval_cycles,25
l2pc_slice_g1200,bench_port_requests_per_cycle,4
l2pc_slice_g1200,bench_replacement_reset_handshakes,366
l2pc_slice_g1200,bench_saturation_line_writes,207
l2pc_slice_g1200,bench_slice_requests_per_cycle,1
l2pc_slice_g1200,bench_workload_cycles,7833
l2pc_slice_g1200,bench_workload_line_reads,1465
l2pc_slice_g1200,bench_workload_line_writes,226
l2pc_slice_g1200,bench_workload_requests,12000
l2pc_slice_g1200,bench_writeback_lookups,27
l2pc_slice_g1200,cell_area_um2,5402.08
l2pc_slice_g1200,core_area_um2,15116.5
l2pc_slice_g1200,die_area_um2,20346.7
l2pc_slice_g1200,excepted_endpoints,0
l2pc_slice_g1200,exceptions,3
l2pc_slice_g1200,hold_slack_ns,0.007345
l2pc_slice_g1200,period_ns,0.833
l2pc_slice_g1200,power_mw,100.813
l2pc_slice_g1200,setup_slack_ns,0.019431
l2pc_slice_g1200,synth_cells,26223
l2pc_slice_g1200,timed_endpoints,41170
l2pc_slice_g1200,wire_length_um,414155
l2pc_top,bench_fill_round_trip_cycles,250
l2pc_top,bench_hit_latency_cycles,9
l2pc_top,bench_invalidate_requests_per_cycle,1
l2pc_top,bench_miss_entries,10
l2pc_top,bench_miss_interval_cycles,25
l2pc_top,bench_port_requests_per_cycle,4
l2pc_top,bench_replacement_reset_handshakes,366
l2pc_top,bench_saturation_line_writes,207
l2pc_top,bench_slice_requests_per_cycle,1
l2pc_top,bench_workload_cycles,7664
l2pc_top,bench_workload_line_reads,1435
l2pc_top,bench_workload_line_writes,231
l2pc_top,bench_workload_requests,12000
l2pc_top,bench_writeback_lookups,27
l2pc_top,cell_area_um2,10633.2
l2pc_top,core_area_um2,324793
l2pc_top,die_area_um2,329839
l2pc_top,excepted_endpoints,394
l2pc_top,exceptions,16
l2pc_top,hold_slack_ns,0.009448
l2pc_top,max_delays_ns,0.909
l2pc_top,miss_entries_round_trip,250
l2pc_top,period_ns,0.909
l2pc_top,power_mw,753.993
l2pc_top,setup_slack_ns,0.048988
l2pc_top,synth_cells,42573
l2pc_top,timed_endpoints,76336
l2pc_top,wire_length_um,1.59661e+06
l2pc_top_eco,bench_fill_round_trip_cycles,250
l2pc_top_eco,bench_hit_latency_cycles,9
l2pc_top_eco,bench_invalidate_requests_per_cycle,1
l2pc_top_eco,bench_miss_entries,10
l2pc_top_eco,bench_miss_interval_cycles,25
l2pc_top_eco,bench_port_requests_per_cycle,4
l2pc_top_eco,bench_replacement_reset_handshakes,366
l2pc_top_eco,bench_saturation_line_writes,207
l2pc_top_eco,bench_slice_requests_per_cycle,1
l2pc_top_eco,bench_workload_cycles,7664
l2pc_top_eco,bench_workload_line_reads,1435
l2pc_top_eco,bench_workload_line_writes,231
l2pc_top_eco,bench_workload_requests,12000
l2pc_top_eco,bench_writeback_lookups,27
l2pc_top_eco,cell_area_um2,10633.2
l2pc_top_eco,core_area_um2,324793
l2pc_top_eco,die_area_um2,329839
l2pc_top_eco,excepted_endpoints,394
l2pc_top_eco,exceptions,16
l2pc_top_eco,hold_slack_ns,0.009448
l2pc_top_eco,max_delays_ns,0.909
l2pc_top_eco,miss_entries_round_trip,250
l2pc_top_eco,period_ns,0.909
l2pc_top_eco,power_mw,755.571
l2pc_top_eco,setup_slack_ns,0.048988
l2pc_top_eco,synth_cells,42573
l2pc_top_eco,timed_endpoints,76336
l2pc_top_eco,wire_length_um,1.59661e+06
l2pc_top_g1200,bench_fill_round_trip_cycles,250
l2pc_top_g1200,bench_hit_latency_cycles,9
l2pc_top_g1200,bench_invalidate_requests_per_cycle,1
l2pc_top_g1200,bench_miss_entries,10
l2pc_top_g1200,bench_miss_interval_cycles,25
l2pc_top_g1200,bench_port_requests_per_cycle,4
l2pc_top_g1200,bench_replacement_reset_handshakes,366
l2pc_top_g1200,bench_saturation_line_writes,207
l2pc_top_g1200,bench_slice_requests_per_cycle,1
l2pc_top_g1200,bench_workload_cycles,7833
l2pc_top_g1200,bench_workload_line_reads,1465
l2pc_top_g1200,bench_workload_line_writes,226
l2pc_top_g1200,bench_workload_requests,12000
l2pc_top_g1200,bench_writeback_lookups,27
l2pc_top_g1200,cell_area_um2,10877.2
l2pc_top_g1200,core_area_um2,324793
l2pc_top_g1200,die_area_um2,329839
l2pc_top_g1200,excepted_endpoints,394
l2pc_top_g1200,exceptions,15
l2pc_top_g1200,hold_slack_ns,0.009244
l2pc_top_g1200,max_delays_ns,0.833
l2pc_top_g1200,miss_entries_round_trip,250
l2pc_top_g1200,period_ns,0.833
l2pc_top_g1200,power_mw,823.743
l2pc_top_g1200,setup_slack_ns,0.012471
l2pc_top_g1200,synth_cells,42457
l2pc_top_g1200,timed_endpoints,93701
l2pc_top_g1200,wire_length_um,1.60096e+06

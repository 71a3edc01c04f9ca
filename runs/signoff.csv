name,figure,value
ratematch_lane,bench_cycles,8268
ratematch_lane,bench_lane_ingest_to_read_lte_cycles,75
ratematch_lane,bench_lane_ingest_to_read_nr_cycles,7
ratematch_lane,bench_lane_latency_lte_cycles,4
ratematch_lane,bench_lane_latency_nr_cycles,5
ratematch_lane,bench_ldpc_ingest_gbps,64
ratematch_lane,bench_nr_behind_turbo_wait_cycles,10
ratematch_lane,bench_output_gbps,8
ratematch_lane,bench_steady_from_ns,504
ratematch_lane,bench_steady_to_ns,7833
ratematch_lane,cell_area_um2,8903.2
ratematch_lane,core_area_um2,18406.4
ratematch_lane,die_area_um2,18714.4
ratematch_lane,excepted_endpoints,0
ratematch_lane,exceptions,2
ratematch_lane,hold_slack_ns,0.012551
ratematch_lane,period_ns,1
ratematch_lane,power_mw,42.5125
ratematch_lane,setup_slack_ns,0.045814
ratematch_lane,synth_cells,43389
ratematch_lane,timed_endpoints,41682
ratematch_lane,wire_length_um,463909
ratematch_lane_b,bench_cycles,8268
ratematch_lane_b,bench_lane_ingest_to_read_lte_cycles,75
ratematch_lane_b,bench_lane_ingest_to_read_nr_cycles,7
ratematch_lane_b,bench_lane_latency_lte_cycles,4
ratematch_lane_b,bench_lane_latency_nr_cycles,5
ratematch_lane_b,bench_ldpc_ingest_gbps,64
ratematch_lane_b,bench_nr_behind_turbo_wait_cycles,10
ratematch_lane_b,bench_output_gbps,8
ratematch_lane_b,bench_steady_from_ns,504
ratematch_lane_b,bench_steady_to_ns,7833
ratematch_lane_b,cell_area_um2,8904.37
ratematch_lane_b,core_area_um2,18406.4
ratematch_lane_b,die_area_um2,18714.4
ratematch_lane_b,excepted_endpoints,0
ratematch_lane_b,exceptions,2
ratematch_lane_b,hold_slack_ns,0.007551
ratematch_lane_b,period_ns,1
ratematch_lane_b,power_mw,42.5133
ratematch_lane_b,setup_slack_ns,0.045904
ratematch_lane_b,synth_cells,43389
ratematch_lane_b,timed_endpoints,41682
ratematch_lane_b,wire_length_um,463883
ratematch_output,bench_cycles,2916
ratematch_output,bench_latency_lte_cycles,96
ratematch_output,bench_latency_nr_cycles,23
ratematch_output,bench_latency_read_lte_cycles,9
ratematch_output,bench_latency_read_nr_cycles,10
ratematch_output,bench_ldpc_ingest_gbps,64
ratematch_output,bench_output_gbps,32
ratematch_output,cell_area_um2,2119.26
ratematch_output,core_area_um2,3200.02
ratematch_output,die_area_um2,3394.92
ratematch_output,excepted_endpoints,0
ratematch_output,exceptions,2
ratematch_output,hold_slack_ns,0.011242
ratematch_output,period_ns,1
ratematch_output,power_mw,3.23
ratematch_output,setup_slack_ns,0.123296
ratematch_output,synth_cells,8978
ratematch_output,timed_endpoints,13890
ratematch_output,wire_length_um,64294.9
ratematch_output_b,bench_cycles,2916
ratematch_output_b,bench_latency_lte_cycles,96
ratematch_output_b,bench_latency_nr_cycles,23
ratematch_output_b,bench_latency_read_lte_cycles,9
ratematch_output_b,bench_latency_read_nr_cycles,10
ratematch_output_b,bench_ldpc_ingest_gbps,64
ratematch_output_b,bench_output_gbps,32
ratematch_output_b,cell_area_um2,2120.34
ratematch_output_b,core_area_um2,3200.02
ratematch_output_b,die_area_um2,3394.92
ratematch_output_b,excepted_endpoints,0
ratematch_output_b,exceptions,2
ratematch_output_b,hold_slack_ns,0.006242
ratematch_output_b,period_ns,1
ratematch_output_b,power_mw,3.23131
ratematch_output_b,setup_slack_ns,0.123438
ratematch_output_b,synth_cells,8978
ratematch_output_b,timed_endpoints,13890
ratematch_output_b,wire_length_um,64317.1
ratematch_top,bench_cycles,2916
ratematch_top,bench_latency_lte_cycles,96
ratematch_top,bench_latency_nr_cycles,23
ratematch_top,bench_latency_read_lte_cycles,9
ratematch_top,bench_latency_read_nr_cycles,10
ratematch_top,bench_ldpc_ingest_gbps,64
ratematch_top,bench_output_gbps,32
ratematch_top,cell_area_um2,3347.9
ratematch_top,core_area_um2,93764.6
ratematch_top,die_area_um2,96601.2
ratematch_top,excepted_endpoints,664
ratematch_top,exceptions,10
ratematch_top,hold_slack_ns,0.015301
ratematch_top,max_delays_ns,1
ratematch_top,multicycles,19
ratematch_top,period_ns,1
ratematch_top,power_mw,177.788
ratematch_top,setup_slack_ns,0.022967
ratematch_top,synth_cells,10679
ratematch_top,timed_endpoints,20948
ratematch_top,wire_length_um,258169
ratematch_top_b,bench_cycles,2916
ratematch_top_b,bench_latency_lte_cycles,96
ratematch_top_b,bench_latency_nr_cycles,23
ratematch_top_b,bench_latency_read_lte_cycles,9
ratematch_top_b,bench_latency_read_nr_cycles,10
ratematch_top_b,bench_ldpc_ingest_gbps,64
ratematch_top_b,bench_output_gbps,32
ratematch_top_b,cell_area_um2,3348.01
ratematch_top_b,core_area_um2,93764.6
ratematch_top_b,die_area_um2,96601.2
ratematch_top_b,excepted_endpoints,664
ratematch_top_b,exceptions,10
ratematch_top_b,hold_slack_ns,0.010301
ratematch_top_b,max_delays_ns,1
ratematch_top_b,multicycles,19
ratematch_top_b,period_ns,1
ratematch_top_b,power_mw,177.789
ratematch_top_b,setup_slack_ns,0.023342
ratematch_top_b,synth_cells,10679
ratematch_top_b,timed_endpoints,20948
ratematch_top_b,wire_length_um,258171
ratematch_top_c,bench_cycles,2916
ratematch_top_c,bench_latency_lte_cycles,96
ratematch_top_c,bench_latency_nr_cycles,23
ratematch_top_c,bench_latency_read_lte_cycles,9
ratematch_top_c,bench_latency_read_nr_cycles,10
ratematch_top_c,bench_ldpc_ingest_gbps,64
ratematch_top_c,bench_output_gbps,32
ratematch_top_c,cell_area_um2,3348.01
ratematch_top_c,core_area_um2,93764.6
ratematch_top_c,die_area_um2,96601.2
ratematch_top_c,excepted_endpoints,664
ratematch_top_c,exceptions,10
ratematch_top_c,hold_slack_ns,0.01037
ratematch_top_c,max_delays_ns,1
ratematch_top_c,multicycles,19
ratematch_top_c,period_ns,1
ratematch_top_c,power_mw,177.79
ratematch_top_c,setup_slack_ns,0.023211
ratematch_top_c,synth_cells,10732
ratematch_top_c,timed_endpoints,20948
ratematch_top_c,wire_length_um,258602

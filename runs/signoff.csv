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
ratematch_lane,cell_area_um2,8965.78
ratematch_lane,core_area_um2,18406.4
ratematch_lane,die_area_um2,18714.4
ratematch_lane,excepted_endpoints,0
ratematch_lane,exceptions,2
ratematch_lane,hold_slack_ns,0.005273
ratematch_lane,period_ns,1
ratematch_lane,power_mw,85.0417
ratematch_lane,setup_slack_ns,0.037348
ratematch_lane,synth_cells,43334
ratematch_lane,timed_endpoints,41650
ratematch_lane,wire_length_um,450626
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
ratematch_lane_b,cell_area_um2,8966.34
ratematch_lane_b,core_area_um2,18406.4
ratematch_lane_b,die_area_um2,18714.4
ratematch_lane_b,excepted_endpoints,0
ratematch_lane_b,exceptions,2
ratematch_lane_b,hold_slack_ns,0.007253
ratematch_lane_b,period_ns,1
ratematch_lane_b,power_mw,85.0415
ratematch_lane_b,setup_slack_ns,0.037372
ratematch_lane_b,synth_cells,43334
ratematch_lane_b,timed_endpoints,41650
ratematch_lane_b,wire_length_um,450487
ratematch_output,bench_cycles,2772
ratematch_output,bench_latency_lte_cycles,96
ratematch_output,bench_latency_nr_cycles,23
ratematch_output,bench_latency_read_lte_cycles,9
ratematch_output,bench_latency_read_nr_cycles,10
ratematch_output,bench_ldpc_ingest_gbps,64
ratematch_output,bench_output_gbps,32
ratematch_output,cell_area_um2,2121.74
ratematch_output,core_area_um2,3200.02
ratematch_output,die_area_um2,3394.92
ratematch_output,excepted_endpoints,0
ratematch_output,exceptions,2
ratematch_output,hold_slack_ns,0.013271
ratematch_output,period_ns,1
ratematch_output,power_mw,3.32086
ratematch_output,setup_slack_ns,0.110964
ratematch_output,synth_cells,8978
ratematch_output,timed_endpoints,13890
ratematch_output,wire_length_um,63614.3
ratematch_output_b,bench_cycles,2772
ratematch_output_b,bench_latency_lte_cycles,96
ratematch_output_b,bench_latency_nr_cycles,23
ratematch_output_b,bench_latency_read_lte_cycles,9
ratematch_output_b,bench_latency_read_nr_cycles,10
ratematch_output_b,bench_ldpc_ingest_gbps,64
ratematch_output_b,bench_output_gbps,32
ratematch_output_b,cell_area_um2,2123.3
ratematch_output_b,core_area_um2,3200.02
ratematch_output_b,die_area_um2,3394.92
ratematch_output_b,excepted_endpoints,0
ratematch_output_b,exceptions,2
ratematch_output_b,hold_slack_ns,0.008272
ratematch_output_b,period_ns,1
ratematch_output_b,power_mw,3.32324
ratematch_output_b,setup_slack_ns,0.111058
ratematch_output_b,synth_cells,8978
ratematch_output_b,timed_endpoints,13890
ratematch_output_b,wire_length_um,63637.2
ratematch_top,bench_cycles,2772
ratematch_top,bench_latency_lte_cycles,96
ratematch_top,bench_latency_nr_cycles,23
ratematch_top,bench_latency_read_lte_cycles,9
ratematch_top,bench_latency_read_nr_cycles,10
ratematch_top,bench_ldpc_ingest_gbps,64
ratematch_top,bench_output_gbps,32
ratematch_top,cell_area_um2,3270.21
ratematch_top,core_area_um2,93764.6
ratematch_top,die_area_um2,96601.2
ratematch_top,excepted_endpoints,664
ratematch_top,exceptions,10
ratematch_top,hold_slack_ns,0.013321
ratematch_top,max_delays_ns,1
ratematch_top,multicycles,19
ratematch_top,period_ns,1
ratematch_top,power_mw,347.146
ratematch_top,setup_slack_ns,0.016451
ratematch_top,synth_cells,10677
ratematch_top,timed_endpoints,20948
ratematch_top,wire_length_um,264341
ratematch_top_b,bench_cycles,2772
ratematch_top_b,bench_latency_lte_cycles,96
ratematch_top_b,bench_latency_nr_cycles,23
ratematch_top_b,bench_latency_read_lte_cycles,9
ratematch_top_b,bench_latency_read_nr_cycles,10
ratematch_top_b,bench_ldpc_ingest_gbps,64
ratematch_top_b,bench_output_gbps,32
ratematch_top_b,cell_area_um2,3270.44
ratematch_top_b,core_area_um2,93764.6
ratematch_top_b,die_area_um2,96601.2
ratematch_top_b,excepted_endpoints,664
ratematch_top_b,exceptions,10
ratematch_top_b,hold_slack_ns,0.008622
ratematch_top_b,max_delays_ns,1
ratematch_top_b,multicycles,19
ratematch_top_b,period_ns,1
ratematch_top_b,power_mw,347.144
ratematch_top_b,setup_slack_ns,0.017869
ratematch_top_b,synth_cells,10677
ratematch_top_b,timed_endpoints,20948
ratematch_top_b,wire_length_um,264304

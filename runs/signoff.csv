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
ratematch_lane,cell_area_um2,8658.29
ratematch_lane,core_area_um2,18314.1
ratematch_lane,die_area_um2,18615.7
ratematch_lane,excepted_endpoints,0
ratematch_lane,exceptions,2
ratematch_lane,hold_slack_ns,0.013121
ratematch_lane,period_ns,1
ratematch_lane,power_mw,84.3498
ratematch_lane,setup_slack_ns,0.044742
ratematch_lane,synth_cells,43334
ratematch_lane,timed_endpoints,41650
ratematch_lane,wire_length_um,441375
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
ratematch_lane_b,cell_area_um2,8658.51
ratematch_lane_b,core_area_um2,18314.1
ratematch_lane_b,die_area_um2,18615.7
ratematch_lane_b,excepted_endpoints,0
ratematch_lane_b,exceptions,2
ratematch_lane_b,hold_slack_ns,0.006778
ratematch_lane_b,period_ns,1
ratematch_lane_b,power_mw,84.3498
ratematch_lane_b,setup_slack_ns,0.044742
ratematch_lane_b,synth_cells,43334
ratematch_lane_b,timed_endpoints,41650
ratematch_lane_b,wire_length_um,441316
ratematch_output,bench_cycles,2772
ratematch_output,bench_latency_lte_cycles,96
ratematch_output,bench_latency_nr_cycles,23
ratematch_output,bench_latency_read_lte_cycles,9
ratematch_output,bench_latency_read_nr_cycles,10
ratematch_output,bench_ldpc_ingest_gbps,64
ratematch_output,bench_output_gbps,32
ratematch_output,cell_area_um2,2086.85
ratematch_output,core_area_um2,3215.18
ratematch_output,die_area_um2,3346.4
ratematch_output,excepted_endpoints,0
ratematch_output,exceptions,2
ratematch_output,hold_slack_ns,0.012447
ratematch_output,period_ns,1
ratematch_output,power_mw,3.15599
ratematch_output,setup_slack_ns,0.11803
ratematch_output,synth_cells,8978
ratematch_output,timed_endpoints,13890
ratematch_output,wire_length_um,57100.8
ratematch_output_b,bench_cycles,2772
ratematch_output_b,bench_latency_lte_cycles,96
ratematch_output_b,bench_latency_nr_cycles,23
ratematch_output_b,bench_latency_read_lte_cycles,9
ratematch_output_b,bench_latency_read_nr_cycles,10
ratematch_output_b,bench_ldpc_ingest_gbps,64
ratematch_output_b,bench_output_gbps,32
ratematch_output_b,cell_area_um2,2086.85
ratematch_output_b,core_area_um2,3215.18
ratematch_output_b,die_area_um2,3346.4
ratematch_output_b,excepted_endpoints,0
ratematch_output_b,exceptions,2
ratematch_output_b,hold_slack_ns,0.008
ratematch_output_b,period_ns,1
ratematch_output_b,power_mw,3.15632
ratematch_output_b,setup_slack_ns,0.118072
ratematch_output_b,synth_cells,8978
ratematch_output_b,timed_endpoints,13890
ratematch_output_b,wire_length_um,57100.1
ratematch_top,bench_cycles,2772
ratematch_top,bench_latency_lte_cycles,96
ratematch_top,bench_latency_nr_cycles,23
ratematch_top,bench_latency_read_lte_cycles,9
ratematch_top,bench_latency_read_nr_cycles,10
ratematch_top,bench_ldpc_ingest_gbps,64
ratematch_top,bench_output_gbps,32
ratematch_top,cell_area_um2,3203.23
ratematch_top,core_area_um2,105388
ratematch_top,die_area_um2,108386
ratematch_top,excepted_endpoints,664
ratematch_top,exceptions,10
ratematch_top,hold_slack_ns,0.015284
ratematch_top,max_delays_ns,1
ratematch_top,multicycles,19
ratematch_top,period_ns,1
ratematch_top,power_mw,344.376
ratematch_top,setup_slack_ns,0.0339
ratematch_top,synth_cells,10677
ratematch_top,timed_endpoints,20948
ratematch_top,wire_length_um,260422
ratematch_top_b,bench_cycles,2772
ratematch_top_b,bench_latency_lte_cycles,96
ratematch_top_b,bench_latency_nr_cycles,23
ratematch_top_b,bench_latency_read_lte_cycles,9
ratematch_top_b,bench_latency_read_nr_cycles,10
ratematch_top_b,bench_ldpc_ingest_gbps,64
ratematch_top_b,bench_output_gbps,32
ratematch_top_b,cell_area_um2,3203.3
ratematch_top_b,core_area_um2,105388
ratematch_top_b,die_area_um2,108386
ratematch_top_b,excepted_endpoints,664
ratematch_top_b,exceptions,10
ratematch_top_b,hold_slack_ns,0.010284
ratematch_top_b,max_delays_ns,1
ratematch_top_b,multicycles,19
ratematch_top_b,period_ns,1
ratematch_top_b,power_mw,344.371
ratematch_top_b,setup_slack_ns,0.035867
ratematch_top_b,synth_cells,10677
ratematch_top_b,timed_endpoints,20948
ratematch_top_b,wire_length_um,260410

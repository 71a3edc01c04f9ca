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
ratematch_lane,cell_area_um2,9182.03
ratematch_lane,core_area_um2,18406.4
ratematch_lane,die_area_um2,18714.4
ratematch_lane,excepted_endpoints,0
ratematch_lane,exceptions,2
ratematch_lane,hold_slack_ns,0.01175
ratematch_lane,period_ns,1
ratematch_lane,power_mw,42.7167
ratematch_lane,setup_slack_ns,0.121696
ratematch_lane,synth_cells,45240
ratematch_lane,timed_endpoints,41718
ratematch_lane,wire_length_um,459277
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
ratematch_lane_b,cell_area_um2,9182.21
ratematch_lane_b,core_area_um2,18406.4
ratematch_lane_b,die_area_um2,18714.4
ratematch_lane_b,excepted_endpoints,0
ratematch_lane_b,exceptions,2
ratematch_lane_b,hold_slack_ns,0.00675
ratematch_lane_b,period_ns,1
ratematch_lane_b,power_mw,42.7168
ratematch_lane_b,setup_slack_ns,0.121696
ratematch_lane_b,synth_cells,45240
ratematch_lane_b,timed_endpoints,41718
ratematch_lane_b,wire_length_um,459242
ratematch_lane_fast,bench_cycles,8268
ratematch_lane_fast,bench_lane_ingest_to_read_lte_cycles,75
ratematch_lane_fast,bench_lane_ingest_to_read_nr_cycles,7
ratematch_lane_fast,bench_lane_latency_lte_cycles,4
ratematch_lane_fast,bench_lane_latency_nr_cycles,5
ratematch_lane_fast,bench_ldpc_ingest_gbps,64
ratematch_lane_fast,bench_nr_behind_turbo_wait_cycles,10
ratematch_lane_fast,bench_output_gbps,8
ratematch_lane_fast,bench_steady_from_ns,504
ratematch_lane_fast,bench_steady_to_ns,7833
ratematch_lane_fast,cell_area_um2,9182.21
ratematch_lane_fast,core_area_um2,18406.4
ratematch_lane_fast,die_area_um2,18714.4
ratematch_lane_fast,excepted_endpoints,0
ratematch_lane_fast,exceptions,2
ratematch_lane_fast,hold_slack_ns,0.00675
ratematch_lane_fast,period_ns,0.909
ratematch_lane_fast,power_mw,43.6706
ratematch_lane_fast,setup_slack_ns,0.030696
ratematch_lane_fast,synth_cells,45240
ratematch_lane_fast,timed_endpoints,41718
ratematch_lane_fast,wire_length_um,459242
ratematch_output,bench_cycles,2916
ratematch_output,bench_latency_lte_cycles,96
ratematch_output,bench_latency_nr_cycles,23
ratematch_output,bench_latency_read_lte_cycles,9
ratematch_output,bench_latency_read_nr_cycles,10
ratematch_output,bench_ldpc_ingest_gbps,64
ratematch_output,bench_output_gbps,32
ratematch_output,cell_area_um2,2128.4
ratematch_output,core_area_um2,3200.02
ratematch_output,die_area_um2,3394.92
ratematch_output,excepted_endpoints,0
ratematch_output,exceptions,2
ratematch_output,hold_slack_ns,0.00689
ratematch_output,period_ns,1
ratematch_output,power_mw,3.17756
ratematch_output,setup_slack_ns,0.140799
ratematch_output,synth_cells,8955
ratematch_output,timed_endpoints,13890
ratematch_output,wire_length_um,61861.8
ratematch_output_b,bench_cycles,2916
ratematch_output_b,bench_latency_lte_cycles,96
ratematch_output_b,bench_latency_nr_cycles,23
ratematch_output_b,bench_latency_read_lte_cycles,9
ratematch_output_b,bench_latency_read_nr_cycles,10
ratematch_output_b,bench_ldpc_ingest_gbps,64
ratematch_output_b,bench_output_gbps,32
ratematch_output_b,cell_area_um2,2129.41
ratematch_output_b,core_area_um2,3200.02
ratematch_output_b,die_area_um2,3394.92
ratematch_output_b,excepted_endpoints,0
ratematch_output_b,exceptions,2
ratematch_output_b,hold_slack_ns,0.005422
ratematch_output_b,period_ns,1
ratematch_output_b,power_mw,3.1795
ratematch_output_b,setup_slack_ns,0.134141
ratematch_output_b,synth_cells,8955
ratematch_output_b,timed_endpoints,13890
ratematch_output_b,wire_length_um,61874.4
ratematch_output_fast,bench_cycles,2916
ratematch_output_fast,bench_latency_lte_cycles,96
ratematch_output_fast,bench_latency_nr_cycles,23
ratematch_output_fast,bench_latency_read_lte_cycles,9
ratematch_output_fast,bench_latency_read_nr_cycles,10
ratematch_output_fast,bench_ldpc_ingest_gbps,64
ratematch_output_fast,bench_output_gbps,32
ratematch_output_fast,cell_area_um2,2129.41
ratematch_output_fast,core_area_um2,3200.02
ratematch_output_fast,die_area_um2,3394.92
ratematch_output_fast,excepted_endpoints,0
ratematch_output_fast,exceptions,2
ratematch_output_fast,hold_slack_ns,0.005422
ratematch_output_fast,period_ns,0.909
ratematch_output_fast,power_mw,3.53474
ratematch_output_fast,setup_slack_ns,0.043141
ratematch_output_fast,synth_cells,8955
ratematch_output_fast,timed_endpoints,13890
ratematch_output_fast,wire_length_um,61874.4
ratematch_top,bench_cycles,2916
ratematch_top,bench_latency_lte_cycles,96
ratematch_top,bench_latency_nr_cycles,23
ratematch_top,bench_latency_read_lte_cycles,9
ratematch_top,bench_latency_read_nr_cycles,10
ratematch_top,bench_ldpc_ingest_gbps,64
ratematch_top,bench_output_gbps,32
ratematch_top,cell_area_um2,3454.21
ratematch_top,core_area_um2,93764.6
ratematch_top,die_area_um2,96601.2
ratematch_top,excepted_endpoints,664
ratematch_top,exceptions,10
ratematch_top,hold_slack_ns,0.014839
ratematch_top,max_delays_ns,1
ratematch_top,multicycles,19
ratematch_top,period_ns,1
ratematch_top,power_mw,177.778
ratematch_top,setup_slack_ns,0.099931
ratematch_top,synth_cells,10957
ratematch_top,timed_endpoints,20948
ratematch_top,wire_length_um,270156
ratematch_top_b,bench_cycles,2916
ratematch_top_b,bench_latency_lte_cycles,96
ratematch_top_b,bench_latency_nr_cycles,23
ratematch_top_b,bench_latency_read_lte_cycles,9
ratematch_top_b,bench_latency_read_nr_cycles,10
ratematch_top_b,bench_ldpc_ingest_gbps,64
ratematch_top_b,bench_output_gbps,32
ratematch_top_b,cell_area_um2,3454.21
ratematch_top_b,core_area_um2,93764.6
ratematch_top_b,die_area_um2,96601.2
ratematch_top_b,excepted_endpoints,664
ratematch_top_b,exceptions,10
ratematch_top_b,hold_slack_ns,0.009842
ratematch_top_b,max_delays_ns,1
ratematch_top_b,multicycles,19
ratematch_top_b,period_ns,1
ratematch_top_b,power_mw,177.777
ratematch_top_b,setup_slack_ns,0.097912
ratematch_top_b,synth_cells,10957
ratematch_top_b,timed_endpoints,20948
ratematch_top_b,wire_length_um,270078
ratematch_top_c,bench_cycles,2916
ratematch_top_c,bench_latency_lte_cycles,96
ratematch_top_c,bench_latency_nr_cycles,23
ratematch_top_c,bench_latency_read_lte_cycles,9
ratematch_top_c,bench_latency_read_nr_cycles,10
ratematch_top_c,bench_ldpc_ingest_gbps,64
ratematch_top_c,bench_output_gbps,32
ratematch_top_c,cell_area_um2,3454.21
ratematch_top_c,core_area_um2,93764.6
ratematch_top_c,die_area_um2,96601.2
ratematch_top_c,excepted_endpoints,664
ratematch_top_c,exceptions,10
ratematch_top_c,hold_slack_ns,0.009862
ratematch_top_c,max_delays_ns,1
ratematch_top_c,multicycles,19
ratematch_top_c,period_ns,1
ratematch_top_c,power_mw,177.778
ratematch_top_c,setup_slack_ns,0.097563
ratematch_top_c,synth_cells,10925
ratematch_top_c,timed_endpoints,20948
ratematch_top_c,wire_length_um,270493
ratematch_top_fast,bench_cycles,2864
ratematch_top_fast,bench_latency_lte_cycles,96
ratematch_top_fast,bench_latency_nr_cycles,23
ratematch_top_fast,bench_latency_read_lte_cycles,9
ratematch_top_fast,bench_latency_read_nr_cycles,10
ratematch_top_fast,bench_ldpc_ingest_gbps,70.4
ratematch_top_fast,bench_output_gbps,35.2
ratematch_top_fast,cell_area_um2,3454.21
ratematch_top_fast,core_area_um2,93764.6
ratematch_top_fast,die_area_um2,96601.2
ratematch_top_fast,excepted_endpoints,664
ratematch_top_fast,exceptions,10
ratematch_top_fast,hold_slack_ns,0.009862
ratematch_top_fast,max_delays_ns,0.909
ratematch_top_fast,multicycles,19
ratematch_top_fast,period_ns,0.909
ratematch_top_fast,power_mw,182.349
ratematch_top_fast,setup_slack_ns,0.006563
ratematch_top_fast,synth_cells,10925
ratematch_top_fast,timed_endpoints,20948
ratematch_top_fast,wire_length_um,270493

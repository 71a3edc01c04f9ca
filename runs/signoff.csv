name,figure,value
ratematch_lane,bench_cycles,2772
ratematch_lane,bench_latency_lte_cycles,96
ratematch_lane,bench_latency_nr_cycles,23
ratematch_lane,bench_latency_read_lte_cycles,9
ratematch_lane,bench_latency_read_nr_cycles,10
ratematch_lane,bench_ldpc_ingest_gbps,64
ratematch_lane,bench_output_gbps,32
ratematch_lane,cell_area_um2,7759.29
ratematch_lane,core_area_um2,15774.4
ratematch_lane,die_area_um2,16054.3
ratematch_lane,excepted_endpoints,0
ratematch_lane,exceptions,2
ratematch_lane,hold_slack_ns,0.012477
ratematch_lane,period_ns,1
ratematch_lane,power_mw,83.4746
ratematch_lane,setup_slack_ns,0.038958
ratematch_lane,synth_cells,38353
ratematch_lane,timed_endpoints,38882
ratematch_lane,wire_length_um,395238
ratematch_lane_b,bench_cycles,2772
ratematch_lane_b,bench_latency_lte_cycles,96
ratematch_lane_b,bench_latency_nr_cycles,23
ratematch_lane_b,bench_latency_read_lte_cycles,9
ratematch_lane_b,bench_latency_read_nr_cycles,10
ratematch_lane_b,bench_ldpc_ingest_gbps,64
ratematch_lane_b,bench_output_gbps,32
ratematch_lane_b,cell_area_um2,7766.98
ratematch_lane_b,core_area_um2,15774.4
ratematch_lane_b,die_area_um2,16054.3
ratematch_lane_b,excepted_endpoints,0
ratematch_lane_b,exceptions,2
ratematch_lane_b,hold_slack_ns,0.007466
ratematch_lane_b,period_ns,1
ratematch_lane_b,power_mw,83.4768
ratematch_lane_b,setup_slack_ns,0.038957
ratematch_lane_b,synth_cells,38353
ratematch_lane_b,timed_endpoints,38882
ratematch_lane_b,wire_length_um,394873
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
ratematch_output_b,hold_slack_ns,0.007447
ratematch_output_b,period_ns,1
ratematch_output_b,power_mw,3.15599
ratematch_output_b,setup_slack_ns,0.11803
ratematch_output_b,synth_cells,8978
ratematch_output_b,timed_endpoints,13890
ratematch_output_b,wire_length_um,57100.8
ratematch_top,bench_cycles,2772
ratematch_top,bench_latency_lte_cycles,96
ratematch_top,bench_latency_nr_cycles,23
ratematch_top,bench_latency_read_lte_cycles,9
ratematch_top,bench_latency_read_nr_cycles,10
ratematch_top,bench_ldpc_ingest_gbps,64
ratematch_top,bench_output_gbps,32
ratematch_top,cell_area_um2,3187.01
ratematch_top,core_area_um2,91961.3
ratematch_top,die_area_um2,94763.9
ratematch_top,excepted_endpoints,664
ratematch_top,exceptions,10
ratematch_top,hold_slack_ns,0.01538
ratematch_top,max_delays_ns,1
ratematch_top,multicycles,19
ratematch_top,period_ns,1
ratematch_top,power_mw,340.641
ratematch_top,setup_slack_ns,0.02605
ratematch_top,synth_cells,10519
ratematch_top,timed_endpoints,20764
ratematch_top,wire_length_um,263308
ratematch_top_b,bench_cycles,2772
ratematch_top_b,bench_latency_lte_cycles,96
ratematch_top_b,bench_latency_nr_cycles,23
ratematch_top_b,bench_latency_read_lte_cycles,9
ratematch_top_b,bench_latency_read_nr_cycles,10
ratematch_top_b,bench_ldpc_ingest_gbps,64
ratematch_top_b,bench_output_gbps,32
ratematch_top_b,cell_area_um2,3187.09
ratematch_top_b,core_area_um2,91961.3
ratematch_top_b,die_area_um2,94763.9
ratematch_top_b,excepted_endpoints,664
ratematch_top_b,exceptions,10
ratematch_top_b,hold_slack_ns,0.01038
ratematch_top_b,max_delays_ns,1
ratematch_top_b,multicycles,19
ratematch_top_b,period_ns,1
ratematch_top_b,power_mw,340.65
ratematch_top_b,setup_slack_ns,0.027002
ratematch_top_b,synth_cells,10519
ratematch_top_b,timed_endpoints,20764
ratematch_top_b,wire_length_um,263308

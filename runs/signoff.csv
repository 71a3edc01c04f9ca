name,figure,value
ratematch_lane,bench_cycles,2772
ratematch_lane,bench_latency_lte_after_read_cycles,-16
ratematch_lane,bench_latency_lte_cycles,96
ratematch_lane,bench_latency_nr_after_read_cycles,5
ratematch_lane,bench_latency_nr_cycles,23
ratematch_lane,bench_ldpc_ingest_gbps,64
ratematch_lane,bench_output_gbps,32
ratematch_lane,cell_area_um2,7033.68
ratematch_lane,core_area_um2,15731.5
ratematch_lane,die_area_um2,16010.9
ratematch_lane,excepted_endpoints,0
ratematch_lane,exceptions,2
ratematch_lane,hold_slack_ns,0.011457
ratematch_lane,period_ns,1
ratematch_lane,power_mw,84.3852
ratematch_lane,setup_slack_ns,0.066754
ratematch_lane,synth_cells,33682
ratematch_lane,timed_endpoints,36610
ratematch_lane,wire_length_um,367297
ratematch_output,bench_cycles,2772
ratematch_output,bench_latency_lte_after_read_cycles,-16
ratematch_output,bench_latency_lte_cycles,96
ratematch_output,bench_latency_nr_after_read_cycles,5
ratematch_output,bench_latency_nr_cycles,23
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
ratematch_top,bench_cycles,2772
ratematch_top,bench_latency_lte_after_read_cycles,-16
ratematch_top,bench_latency_lte_cycles,96
ratematch_top,bench_latency_nr_after_read_cycles,5
ratematch_top,bench_latency_nr_cycles,23
ratematch_top,bench_ldpc_ingest_gbps,64
ratematch_top,bench_output_gbps,32
ratematch_top,cell_area_um2,3418.44
ratematch_top,core_area_um2,91961.3
ratematch_top,die_area_um2,94763.9
ratematch_top,excepted_endpoints,664
ratematch_top,exceptions,10
ratematch_top,hold_slack_ns,0.012538
ratematch_top,max_delays_ns,1
ratematch_top,multicycles,19
ratematch_top,period_ns,1
ratematch_top,power_mw,6.74297
ratematch_top,setup_slack_ns,0.036457
ratematch_top,synth_cells,10519
ratematch_top,timed_endpoints,20764
ratematch_top,wire_length_um,253981

{
  "top": "ratematch_lane",
  "files": [
    "rtl/common/rm_clock_gate.sv",
    "rtl/common/rm_reset_tree.sv",
    "rtl/common/rm_sram_128x64.sv",
    "rtl/common/rm_sync_bit.sv",
    "rtl/lane/rm_lane_buffer.sv",
    "rtl/lane/rm_lane_control.sv",
    "rtl/lane/rm_lane_gearbox.sv",
    "rtl/lane/rm_lane_ingest.sv",
    "rtl/lane/rm_lane_interleaver.sv",
    "rtl/lane/rm_lane_packer.sv",
    "rtl/lane/rm_lane_sel_arbiter.sv",
    "rtl/lane/rm_lane_sel_bank.sv",
    "rtl/lane/rm_lane_sel_beat.sv",
    "rtl/lane/rm_lane_sel_cache.sv",
    "rtl/lane/rm_lane_sel_column.sv",
    "rtl/lane/rm_lane_sel_columns.sv",
    "rtl/lane/rm_lane_sel_fetch.sv",
    "rtl/lane/rm_lane_sel_nulls.sv",
    "rtl/lane/rm_lane_sel_packed.sv",
    "rtl/lane/rm_lane_sel_plan.sv",
    "rtl/lane/rm_lane_sel_runs.sv",
    "rtl/lane/rm_lane_sel_stream.sv",
    "rtl/lane/rm_lane_sel_walk.sv",
    "rtl/lane/rm_lane_selector.sv",
    "rtl/lane/rm_lane_sequencer.sv",
    "rtl/lane/rm_lane_span.sv",
    "rtl/lane/rm_lane_tile.sv",
    "rtl/lane/rm_lane_writer.sv",
    "rtl/lane/ratematch_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ratematch_lane_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/rm_tb_stall.sv",
      "tb/lane/ratematch_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=sweep +case=lte_sweep",
      "+test=sweep +case=nr_sweep",
      "+test=packed +case=turbo_short_rate",
      "+test=qm +case=qm_mix",
      "+test=modes +case=malformed",
      "+test=latency +case=latency_column_cut",
      "+test=reset +case=qm_mix",
      "+test=reset +case=lte_sweep +seed=2",
      "+test=stalls +case=nr_wide +seed=7",
      "+test=stalls +case=lte_sweep +seed=11",
      "+test=stalls +case=qm_mix +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmmodel/lane.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ratematch_lane.mk",
    "sdc": [
      "constraints/ratematch_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

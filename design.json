{
  "top": "ratematch_top",
  "files": [
    "rtl/common/rm_clock_gate.sv",
    "rtl/common/rm_reset_tree.sv",
    "rtl/common/rm_revision_bit.sv",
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
    "rtl/lane/ratematch_lane.sv",
    "rtl/output/rm_out_arbiter.sv",
    "rtl/output/rm_out_gold.sv",
    "rtl/output/rm_out_jump.sv",
    "rtl/output/rm_out_lane_fifo.sv",
    "rtl/output/rm_out_packer.sv",
    "rtl/output/rm_out_port.sv",
    "rtl/output/ratematch_output.sv",
    "rtl/top/rm_top_apb.sv",
    "rtl/top/rm_top_descriptor.sv",
    "rtl/top/rm_top_divider.sv",
    "rtl/top/rm_top_handshake_core.sv",
    "rtl/top/rm_top_offset.sv",
    "rtl/top/rm_top_param.sv",
    "rtl/top/rm_top_queue.sv",
    "rtl/top/rm_top_regs.sv",
    "rtl/top/rm_top_skid.sv",
    "rtl/top/rm_top_steer.sv",
    "rtl/top/ratematch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ratematch_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/rm_tb_apb.sv",
      "tb/rm_tb_axis_check.sv",
      "tb/rm_tb_case.sv",
      "tb/rm_tb_ingest_hold.sv",
      "tb/rm_tb_queue.sv",
      "tb/rm_tb_scoreboard.sv",
      "tb/rm_tb_source.sv",
      "tb/rm_tb_stall.sv",
      "tb/ratematch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=sweep +case=lte_sweep",
      "+test=sweep +case=nr_sweep",
      "+test=stalls +case=nr_wide +seed=7",
      "+test=qm +case=qm_mix",
      "+test=malformed +case=malformed",
      "+test=apb +case=queue_full",
      "+test=reset_core +case=short",
      "+test=reset_apb +case=short",
      "+test=reset_both +case=short",
      "+test=latency +case=latency_column_cut",
      "+test=stalls +case=lte_sweep +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmmodel/subsystem.py",
  "macros": [
    "fakeregfile_128x64",
    "ratematch_lane",
    "ratematch_output"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ratematch_top.mk",
    "sdc": [
      "constraints/ratematch_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ]
}

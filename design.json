{
  "top": "gander_t1d",
  "files": [
    "rtl/gander_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/bitplane_writer.sv",
    "rtl/byte_feed.sv",
    "rtl/clock_gate.sv",
    "rtl/column_window.sv",
    "rtl/context_states.sv",
    "rtl/core_regs.sv",
    "rtl/cu_engine.sv",
    "rtl/gander_t1d.sv",
    "rtl/handshake_sink.sv",
    "rtl/lane.sv",
    "rtl/lane_ctrl.sv",
    "rtl/loader.sv",
    "rtl/mbist.sv",
    "rtl/mq_decoder.sv",
    "rtl/mr_engine.sv",
    "rtl/neighbour_counts.sv",
    "rtl/output_unit.sv",
    "rtl/qe_table.sv",
    "rtl/readout.sv",
    "rtl/reset_sync.sv",
    "rtl/sc_context.sv",
    "rtl/seg_reader.sv",
    "rtl/sp_engine.sv",
    "rtl/sram_bitplane.sv",
    "rtl/sram_seg.sv",
    "rtl/sram_state.sv",
    "rtl/state_link.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_fifo.sv",
    "rtl/tap.sv",
    "rtl/zc_context.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gander_t1d_tb",
    "files": [
      "tb/gander_t1d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=rate",
      "+test=bad",
      "+test=backpressure +seed=1",
      "+test=reset_core +sram_fault=0:1,7:1",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=bist_ahb",
      "+test=bist_tap +sram_fault=1:2,3:1",
      "+test=regs",
      "+test=bist_all"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/run.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
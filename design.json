{
  "top": "drizzly_ptd",
  "files": [
    "rtl/ahb_slave.v",
    "rtl/clock_gate.v",
    "rtl/core_regs.v",
    "rtl/drizzly_ptd.v",
    "rtl/frame_buffer.v",
    "rtl/pair_engine.v",
    "rtl/pair_unit.v",
    "rtl/reset_sync.v",
    "rtl/revision_code.v",
    "rtl/seed_ranker.v",
    "rtl/seg_input.v",
    "rtl/sync_2ff.v",
    "rtl/table_bank.v",
    "rtl/table_sram.v",
    "rtl/track_output.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.861,
      "target_ns": 7.861
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drizzly_ptd_tb",
    "files": [
      "tb/drizzly_ptd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=config,mask_inflight",
      "+test=band",
      "+test=ring,mask_ring",
      "+test=framing",
      "+test=ahb_errors,mask_regs",
      "+test=core_reset,mask_core_reset",
      "+test=ahb_reset,mask_ahb_reset,mask_write_reset",
      "+test=short_reset",
      "+test=dense",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ptd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/drizzly_ptd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

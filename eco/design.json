{
  "top": "drizzly_ptd",
  "files": [
    "build/r11/src/rtl/ahb_slave.v",
    "build/r11/src/rtl/clock_gate.v",
    "build/r11/src/rtl/core_regs.v",
    "build/r11/src/rtl/drizzly_ptd.v",
    "build/r11/src/rtl/frame_buffer.v",
    "build/r11/src/rtl/pair_engine.v",
    "build/r11/src/rtl/pair_unit.v",
    "build/r11/src/rtl/reset_sync.v",
    "build/r11/src/rtl/seed_ranker.v",
    "build/r11/src/rtl/seg_input.v",
    "build/r11/src/rtl/sync_2ff.v",
    "build/r11/src/rtl/table_bank.v",
    "build/r11/src/rtl/table_sram.v",
    "build/r11/src/rtl/track_output.v"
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
      "build/r11/src/tb/drizzly_ptd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r11/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/r11/src/tests/cases",
      "+test=tables +cases=build/r11/src/tests/cases",
      "+test=config,mask_inflight +cases=build/r11/src/tests/cases",
      "+test=band +cases=build/r11/src/tests/cases",
      "+test=ring,mask_ring +cases=build/r11/src/tests/cases",
      "+test=framing +cases=build/r11/src/tests/cases",
      "+test=ahb_errors,mask_regs +cases=build/r11/src/tests/cases",
      "+test=core_reset,mask_core_reset +cases=build/r11/src/tests/cases",
      "+test=ahb_reset,mask_ahb_reset +cases=build/r11/src/tests/cases",
      "+test=short_reset +cases=build/r11/src/tests/cases",
      "+test=dense +cases=build/r11/src/tests/cases",
      "+test=test_mode +cases=build/r11/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r11/src/model/ptd_model.py",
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

{
  "top": "jfe_chip",
  "files": [
    "rtl/jfe_pkg.sv",
    "rtl/jfe_chip.sv",
    "rtl/jfe_chip_id.sv",
    "rtl/jfe_clock_delay.sv",
    "rtl/jfe_clock_gate.sv",
    "rtl/jfe_clock_mux.sv",
    "rtl/jfe_clock_reset.sv",
    "rtl/jfe_core.sv",
    "rtl/jfe_decode.sv",
    "rtl/jfe_execute.sv",
    "rtl/jfe_fetch_queue.sv",
    "rtl/jfe_fold_decoder.sv",
    "rtl/jfe_mbist.sv",
    "rtl/jfe_memory_stage.sv",
    "rtl/jfe_native_fetch.sv",
    "rtl/jfe_pad_bidir.sv",
    "rtl/jfe_pad_in.sv",
    "rtl/jfe_pad_out.sv",
    "rtl/jfe_regfile.sv",
    "rtl/jfe_reset_sync.sv",
    "rtl/jfe_ring_agent.sv",
    "rtl/jfe_ring_node.sv",
    "rtl/jfe_sram_1024x32.sv",
    "rtl/jfe_sram_256x16.sv",
    "rtl/jfe_sram_512x32.sv",
    "rtl/jfe_stack_cache.sv",
    "rtl/jfe_sync.sv",
    "rtl/jfe_trap_unit.sv",
    "rtl/jfe_xsram_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    },
    {
      "port": "test_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jfe_tb",
    "files": [
      "tb/jfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fold_patterns",
      "+test=spill_fill",
      "+test=dependence",
      "+test=handler_stack",
      "+test=applet_conflict",
      "+test=native",
      "+test=random",
      "+test=ring,chip_id",
      "+test=resets",
      "+test=bist,collisions,stop_resume",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The JAFARDD processor: a Java architecture based on a Folding Algorithm, with reservation stations, dynamic translation, and dual processing"
    ]
  }
}

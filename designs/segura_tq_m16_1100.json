{
  "top": "segura_tq",
  "files": [
    "build/segura_tq_m16_1100/src/rtl/segura_ahb_bridge.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_block_shape.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_buffers.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_clock_gate.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_cost.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_forward_engine.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_intake.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_inverse_engine.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_kernel_rom.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_quantizer.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_regfile_128x64.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_registers.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_reset_sync.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_result.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_sequencer.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_sram_256x128.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_sram_256x64.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_sync.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_transform_core.sv",
    "build/segura_tq_m16_1100/src/rtl/segura_tq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "segura_tq_tb",
    "files": [
      "build/segura_tq_m16_1100/src/tb/segura_tq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/segura_tq_m16_1100/src/tests/cases"
    ],
    "defines": {
      "CASES_DIR": "\"build/segura_tq_m16_1100/src/tests/cases\""
    },
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=malformed",
      "+test=enable",
      "+test=backpressure",
      "+test=ties",
      "+test=context",
      "+test=strips",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=lane_ids"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/segura_tq_m16_1100/src/model/segura_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/segura_tq_1100_func.sdc"
    ]
  },
  "goal": {
    "figure": "unit32_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
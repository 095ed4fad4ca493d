{
  "top": "segura_tq",
  "files": [
    "rtl/segura_ahb_bridge.sv",
    "rtl/segura_block_shape.sv",
    "rtl/segura_buffers.sv",
    "rtl/segura_clock_gate.sv",
    "rtl/segura_cost.sv",
    "rtl/segura_forward_engine.sv",
    "rtl/segura_intake.sv",
    "rtl/segura_inverse_engine.sv",
    "rtl/segura_kernel_rom.sv",
    "rtl/segura_quantizer.sv",
    "rtl/segura_regfile_128x64.sv",
    "rtl/segura_registers.sv",
    "rtl/segura_reset_sync.sv",
    "rtl/segura_result.sv",
    "rtl/segura_sequencer.sv",
    "rtl/segura_sram_256x128.sv",
    "rtl/segura_sram_256x64.sv",
    "rtl/segura_sync.sv",
    "rtl/segura_transform_core.sv",
    "rtl/segura_tq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb/segura_tq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/segura_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/segura_tq_func.sdc"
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

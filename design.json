{
  "top": "cqi_engine",
  "files": [
    "rtl/cqi_apb.sv",
    "rtl/cqi_clock_gate.sv",
    "rtl/cqi_ctrl.sv",
    "rtl/cqi_divider.sv",
    "rtl/cqi_draw.sv",
    "rtl/cqi_lane.sv",
    "rtl/cqi_mi.sv",
    "rtl/cqi_mi_divider.sv",
    "rtl/cqi_mi_fifo.sv",
    "rtl/cqi_qr.sv",
    "rtl/cqi_qr_gram.sv",
    "rtl/cqi_qr_input.sv",
    "rtl/cqi_qr_round.sv",
    "rtl/cqi_qr_stage.sv",
    "rtl/cqi_rbuf.sv",
    "rtl/cqi_reset_sync.sv",
    "rtl/cqi_serial_multiplier.sv",
    "rtl/cqi_sqrt.sv",
    "rtl/cqi_sram_256x128.sv",
    "rtl/cqi_sram_256x32.sv",
    "rtl/cqi_sram_256x64.sv",
    "rtl/cqi_sync.sv",
    "rtl/cqi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqi_engine_tb",
    "files": [
      "tb/cqi_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full",
      "+test=modes",
      "+test=backpressure",
      "+test=apb",
      "+test=framing",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_sweep",
      "+test=reset_both",
      "+test=cap",
      "+test=cap_config"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cqi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_draw_excess_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
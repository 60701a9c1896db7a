{
  "top": "rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_level_sync.sv",
    "rtl/rce_reset_sync.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sram_bank.sv",
    "rtl/rce_sram_param.sv",
    "rtl/rce_sram_window.sv",
    "rtl/rce_agu.sv",
    "rtl/rce_issue.sv",
    "rtl/rce_bank.sv",
    "rtl/rce_xbar.sv",
    "rtl/rce_twiddle.sv",
    "rtl/rce_lane.sv",
    "rtl/rce_seq.sv",
    "rtl/rce_ingest.sv",
    "rtl/rce_map.sv",
    "rtl/rce_stats.sv",
    "rtl/rce_regs.sv",
    "rtl/rce_bridge.sv",
    "rtl/rce_ahb.sv",
    "rtl/rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 12.5,
      "target_ns": 12.5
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
    }
  ],
  "bench": {
    "top": "rce_tb",
    "files": [
      "tb/rce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=params",
      "+test=backpressure",
      "+test=ingest",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=irq",
      "+test=back_to_back",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rce_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/rce_func.sdc"
    ]
  },
  "goal": {
    "figure": "cube_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

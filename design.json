{
  "top": "psch",
  "files": [
    "rtl/psch_pkg.sv",
    "rtl/psch.sv",
    "rtl/psch_axil_bridge.sv",
    "rtl/psch_bin_store.sv",
    "rtl/psch_clock_gate.sv",
    "rtl/psch_dwell_control.sv",
    "rtl/psch_energy.sv",
    "rtl/psch_engine.sv",
    "rtl/psch_first_stage.sv",
    "rtl/psch_lane.sv",
    "rtl/psch_lanes.sv",
    "rtl/psch_peak_search.sv",
    "rtl/psch_registers.sv",
    "rtl/psch_report.sv",
    "rtl/psch_sample_input.sv",
    "rtl/psch_segment_store.sv",
    "rtl/psch_sram_512x64.sv",
    "rtl/psch_sram_64x64.sv",
    "rtl/psch_through.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ctrl_clk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "psch_tb",
    "files": [
      "tb/psch_axil_master.sv",
      "tb/psch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=regmap",
      "+test=commands",
      "+test=commands +seed=2",
      "+test=overflow",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_core +seed=2 +case=slope",
      "+test=reset_ctrl",
      "+test=reset_ctrl +seed=4 +case=table_clamp",
      "+test=reset_both +seed=3 +verilator+rand+reset+2",
      "+test=peaks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/psch_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/psch_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

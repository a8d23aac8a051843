{
  "top": "elmvale_dpd",
  "files": [
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_sram_512x64.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_clip_counter.sv",
    "rtl/dpd_gain_table.sv",
    "rtl/dpd_pulse_shaper.sv",
    "rtl/dpd_chip_mapper.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_ring_node.sv",
    "rtl/dpd_revision.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_update.sv",
    "rtl/dpd_coef_store.sv",
    "rtl/elmvale_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0128,
      "target_ns": 8.0128
    },
    {
      "port": "ring_clk",
      "period_ns": 52.083,
      "target_ns": 52.083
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
    "top": "elmvale_dpd_tb",
    "files": [
      "tb/elmvale_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pass",
      "+test=delay",
      "+test=collisions",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=underrun",
      "+test=saturation",
      "+test=store",
      "+test=clip_count",
      "+test=clip_sequence"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/elmvale_dpd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/elmvale_dpd_func.sdc",
      "constraints/elmvale_dpd_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "elmvale_dpd",
  "files": [
    "build/eco1/src/rtl/dpd_clock_gate.sv",
    "build/eco1/src/rtl/dpd_sync.sv",
    "build/eco1/src/rtl/dpd_reset_sync.sv",
    "build/eco1/src/rtl/dpd_sram_512x64.sv",
    "build/eco1/src/rtl/dpd_lane.sv",
    "build/eco1/src/rtl/dpd_clip_counter.sv",
    "build/eco1/src/rtl/dpd_gain_table.sv",
    "build/eco1/src/rtl/dpd_pulse_shaper.sv",
    "build/eco1/src/rtl/dpd_chip_mapper.sv",
    "build/eco1/src/rtl/dpd_capture.sv",
    "build/eco1/src/rtl/dpd_ring_node.sv",
    "build/eco1/src/rtl/dpd_regs.sv",
    "build/eco1/src/rtl/dpd_update.sv",
    "build/eco1/src/rtl/dpd_coef_store.sv",
    "build/eco1/src/rtl/elmvale_dpd.sv"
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
      "build/eco1/src/tb/elmvale_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=pass +cases=build/eco1/src/tests/cases",
      "+test=delay +cases=build/eco1/src/tests/cases",
      "+test=collisions +cases=build/eco1/src/tests/cases",
      "+test=reset_main +cases=build/eco1/src/tests/cases",
      "+test=reset_ring +cases=build/eco1/src/tests/cases",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5 +cases=build/eco1/src/tests/cases",
      "+test=underrun +cases=build/eco1/src/tests/cases",
      "+test=saturation +cases=build/eco1/src/tests/cases",
      "+test=store +cases=build/eco1/src/tests/cases",
      "+test=clip_count +cases=build/eco1/src/tests/cases",
      "+test=clip_sequence +cases=build/eco1/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/elmvale_dpd_model.py",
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

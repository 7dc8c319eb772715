{
  "top": "cwe",
  "files": [
    "build/a1/src/rtl/cwe_sync.sv",
    "build/a1/src/rtl/cwe_reset_sync.sv",
    "build/a1/src/rtl/cwe_clock_gate.sv",
    "build/a1/src/rtl/cwe_sram_64x64.sv",
    "build/a1/src/rtl/cwe_snap_in.sv",
    "build/a1/src/rtl/cwe_delay_line.sv",
    "build/a1/src/rtl/cwe_capture.sv",
    "build/a1/src/rtl/cwe_correlator.sv",
    "build/a1/src/rtl/cwe_power_iter.sv",
    "build/a1/src/rtl/cwe_combiner.sv",
    "build/a1/src/rtl/cwe_ctrl.sv",
    "build/a1/src/rtl/cwe_cdc.sv",
    "build/a1/src/rtl/cwe_ahb_regs.sv",
    "build/a1/src/rtl/cwe.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3529,
      "target_ns": 7.3529
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cwe_tb",
    "files": [
      "model/cwe_model_pkg.sv",
      "tb/cwe_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=transfer_resets +seed=3",
      "+test=delays +seed=4",
      "+test=framing +seed=5",
      "+test=lengths +seed=6",
      "+test=saturation +seed=7",
      "+test=ahb +seed=8",
      "+test=test_mode +seed=9",
      "+test=clip_skip +seed=10",
      "+test=sat_flag +seed=11"
    ],
    "defines": [
      "FUNCTIONAL",
      "CWE_A1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cwe_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

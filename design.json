{
  "top": "cdm",
  "files": [
    "rtl/cdm_sram_512x32.sv",
    "rtl/cdm_sram_256x32.sv",
    "rtl/cdm_clock_gate.sv",
    "rtl/cdm_sync.sv",
    "rtl/cdm_reset_sync.sv",
    "rtl/cdm_cmd_rx.sv",
    "rtl/cdm_mult.sv",
    "rtl/cdm_divider.sv",
    "rtl/cdm_projector.sv",
    "rtl/cdm_matcher.sv",
    "rtl/cdm_pix_rx.sv",
    "rtl/cdm_strip.sv",
    "rtl/cdm_sched.sv",
    "rtl/cdm_template.sv",
    "rtl/cdm_lane.sv",
    "rtl/cdm_peak.sv",
    "rtl/cdm_corr.sv",
    "rtl/cdm_ring.sv",
    "rtl/cdm_frame_ctrl.sv",
    "rtl/cdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "cdm_tb",
    "files": [
      "tb/cdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core +midreset",
      "+test=reset_ring +midreset",
      "+test=reset_both +sweep=36",
      "+test=malformed",
      "+test=backpressure",
      "+test=edges +gaps=20",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cdm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

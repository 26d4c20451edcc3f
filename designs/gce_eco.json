{
  "top": "gce",
  "files": [
    "build/eco/src/rtl/gce_pkg.sv",
    "build/eco/src/rtl/gce_clock_gate.sv",
    "build/eco/src/rtl/gce_reset_sync.sv",
    "build/eco/src/rtl/gce_sram_512x64.sv",
    "build/eco/src/rtl/gce_sram_256x32.sv",
    "build/eco/src/rtl/gce_src_in.sv",
    "build/eco/src/rtl/gce_vbuf.sv",
    "build/eco/src/rtl/gce_subdiv_record.sv",
    "build/eco/src/rtl/gce_subdiv_store.sv",
    "build/eco/src/rtl/gce_subdiv.sv",
    "build/eco/src/rtl/gce_keystone.sv",
    "build/eco/src/rtl/gce_radial.sv",
    "build/eco/src/rtl/gce_bicubic_weights.sv",
    "build/eco/src/rtl/gce_bicubic_lane.sv",
    "build/eco/src/rtl/gce_bicubic.sv",
    "build/eco/src/rtl/gce_chord.sv",
    "build/eco/src/rtl/gce_rob.sv",
    "build/eco/src/rtl/gce_pt_out.sv",
    "build/eco/src/rtl/gce_regs.sv",
    "build/eco/src/rtl/gce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gce_tb",
    "files": [
      "build/eco/src/tb/gce_tb.sv"
    ],
    "inc": [],
    "defines": ["GCE_TB_ECO_CASES"],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frames",
      "+test=grid_edges",
      "+test=deep",
      "+test=backpressure",
      "+test=commits",
      "+test=grid_window",
      "+test=reset_core",
      "+test=reset_both",
      "+test=workload",
      "+test=collision",
      "+test=eco_words",
      "+test=eco_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/gce_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gce_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "gce",
  "files": [
    "rtl/gce_pkg.sv",
    "rtl/gce_clock_gate.sv",
    "rtl/gce_reset_sync.sv",
    "rtl/gce_sram_512x64.sv",
    "rtl/gce_sram_256x32.sv",
    "rtl/gce_src_in.sv",
    "rtl/gce_vbuf.sv",
    "rtl/gce_subdiv_record.sv",
    "rtl/gce_subdiv_store.sv",
    "rtl/gce_subdiv.sv",
    "rtl/gce_keystone.sv",
    "rtl/gce_radial.sv",
    "rtl/gce_bicubic_weights.sv",
    "rtl/gce_bicubic_lane.sv",
    "rtl/gce_bicubic.sv",
    "rtl/gce_chord.sv",
    "rtl/gce_rob.sv",
    "rtl/gce_pt_out.sv",
    "rtl/gce_regs.sv",
    "rtl/gce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "gce_tb",
    "files": ["tb/gce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=frames",
      "+test=grid_edges",
      "+test=deep",
      "+test=window_full",
      "+test=backpressure",
      "+test=commits",
      "+test=grid_window",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=workload",
      "+test=collision"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gce_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/gce_func.sdc"]},
  "goal": {"figure": "throughput_per_lane", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

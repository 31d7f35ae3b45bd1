{
  "top": "lsg",
  "files": [
    "rtl/lsg_pkg.sv",
    "rtl/lsg.sv",
    "rtl/lsg_active.sv",
    "rtl/lsg_clock_gate.sv",
    "rtl/lsg_decimate.sv",
    "rtl/lsg_delay.sv",
    "rtl/lsg_keystore.sv",
    "rtl/lsg_light.sv",
    "rtl/lsg_light_dot.sv",
    "rtl/lsg_multiply_csa.sv",
    "rtl/lsg_normal.sv",
    "rtl/lsg_normal_compress.sv",
    "rtl/lsg_plane.sv",
    "rtl/lsg_regs.sv",
    "rtl/lsg_reset_sync.sv",
    "rtl/lsg_shade.sv",
    "rtl/lsg_shadow.sv",
    "rtl/lsg_sram_256x16.sv",
    "rtl/lsg_sram_256x48.sv",
    "rtl/lsg_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "aclk",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsg_tb",
    "files": [
      "tb/lsg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=shadow",
      "+test=keystore",
      "+test=short_lines",
      "+test=raster",
      "+test=commit",
      "+test=memory",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_both",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lsg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/lsg_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

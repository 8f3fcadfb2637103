{
  "top": "kf_partition",
  "files": [
    "rtl/kf_pkg.sv",
    "rtl/kf_sync.sv",
    "rtl/kf_reset_sync.sv",
    "rtl/kf_clock_gate.sv",
    "rtl/kf_sram_256x32.sv",
    "rtl/kf_mbist.sv",
    "rtl/kf_layer_table.sv",
    "rtl/kf_map.sv",
    "rtl/kf_part_ingress.sv",
    "rtl/kf_part_egress.sv",
    "rtl/kf_lane.sv",
    "rtl/kf_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/kf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kf_partition.func.sdc"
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

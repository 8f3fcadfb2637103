{
  "top": "brolga_kf",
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
    "rtl/kf_mac.sv",
    "rtl/kf_recip.sv",
    "rtl/kf_lane.sv",
    "rtl/kf_partition.sv",
    "rtl/kf_hit_intake.sv",
    "rtl/kf_hit_buffer.sv",
    "rtl/kf_dispatcher.sv",
    "rtl/kf_merge_stage.sv",
    "rtl/kf_result_merge.sv",
    "rtl/kf_ahb_bridge.sv",
    "rtl/kf_regs.sv",
    "rtl/kf_tap.sv",
    "rtl/kf_mbist_sequencer.sv",
    "rtl/brolga_kf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brolga_kf_tb",
    "files": [
      "tb/kf_tb_pkg.sv",
      "tb/kf_hit_source.sv",
      "tb/kf_seed_source.sv",
      "tb/kf_track_sink.sv",
      "tb/kf_scoreboard.sv",
      "tb/kf_ahb_master.sv",
      "tb/kf_ahb_checker.sv",
      "tb/kf_tap_driver.sv",
      "tb/brolga_kf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 38,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_tap",
      "+test=bist",
      "+test=config",
      "+test=layers",
      "+test=count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "kf_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/brolga_kf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_track",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

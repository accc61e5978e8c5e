{
  "top": "marquee_ios",
  "files": [
    "rtl/sync2.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_1p_64x64.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_2p_512x16.v",
    "rtl/sram_2p_512x32.v",
    "rtl/bist_collar.v",
    "rtl/bist_controller.v",
    "rtl/classifier.v",
    "rtl/command_limit.v",
    "rtl/completion_merge.v",
    "rtl/extent_lookup.v",
    "rtl/id_list.v",
    "rtl/link_in.v",
    "rtl/link_out.v",
    "rtl/live_maps.v",
    "rtl/registers.v",
    "rtl/release_step.v",
    "rtl/return_mapper.v",
    "rtl/ring_bridge.v",
    "rtl/ring_node.v",
    "rtl/splitter.v",
    "rtl/volume_lookup.v",
    "rtl/write_steering.v",
    "rtl/marquee_ios.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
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
    "top": "tb_marquee_ios",
    "files": [
      "tb/marquee_ref_model.sv",
      "tb/marquee_bench_pkg.sv",
      "tb/tb_marquee_ios.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=mixed_throughput",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=completions",
      "+test=split_writes",
      "+test=early_status",
      "+test=split_reads",
      "+test=errors",
      "+test=bist",
      "+test=bist_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/marquee_ios_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_command_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

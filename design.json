{
  "top": "birdwing_sfn",
  "files": [
    "rtl/sfn_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_ctrl.sv",
    "rtl/multilane.sv",
    "rtl/dlink.sv",
    "rtl/redundancy.sv",
    "rtl/vc_tx.sv",
    "rtl/vc_rx.sv",
    "rtl/mib_event.sv",
    "rtl/mib_counter.sv",
    "rtl/mib.sv",
    "rtl/birdwing_sfn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "cfg_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "rx_clk0",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "rx_clk1",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "rx_clk2",
      "period_ns": 9.999,
      "target_ns": 9.999
    },
    {
      "port": "rx_clk3",
      "period_ns": 9.999,
      "target_ns": 9.999
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "birdwing_sfn_tb",
    "files": [
      "tb/sfn_ref_model.sv",
      "tb/sfn_scoreboard.sv",
      "tb/sfn_far_node.sv",
      "tb/sfn_lane_channel.sv",
      "tb/sfn_axil_master.sv",
      "tb/sfn_axis_source.sv",
      "tb/sfn_axis_sink.sv",
      "tb/birdwing_sfn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=link_drop",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_lane",
      "+test=errors",
      "+test=offset +far_period_ns=9.999",
      "+test=offset +far_period_ns=10.001",
      "+test=short_frames",
      "+test=management",
      "+test=release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sfn_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
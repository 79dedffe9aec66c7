{
  "top": "acl_top",
  "files": [
    "rtl/lane/acl_lane_pkg.sv",
    "rtl/top/acl_cfg_pkg.sv",
    "rtl/top/acl_top_pkg.sv",
    "rtl/common/acl_clock_gate.sv",
    "rtl/common/acl_metal_tie.sv",
    "rtl/common/acl_reset_sync.sv",
    "rtl/common/acl_sram_1p_256x64.sv",
    "rtl/common/acl_sram_1p_64x64.sv",
    "rtl/common/acl_sram_2p_256x32.sv",
    "rtl/common/acl_sync.sv",
    "rtl/lane/acl_lane.sv",
    "rtl/lane/acl_lane_bist.sv",
    "rtl/lane/acl_lane_cfg.sv",
    "rtl/lane/acl_lane_ingress.sv",
    "rtl/lane/acl_lane_pass.sv",
    "rtl/lane/acl_lane_ring.sv",
    "rtl/lane/acl_lane_sched.sv",
    "rtl/top/acl_ahb_slave.sv",
    "rtl/top/acl_bist_ctrl.sv",
    "rtl/top/acl_bist_engine_2p.sv",
    "rtl/top/acl_bus_stage.sv",
    "rtl/top/acl_cfg_core.sv",
    "rtl/top/acl_lane_inbuf.sv",
    "rtl/top/acl_refill.sv",
    "rtl/top/acl_result_fifo.sv",
    "rtl/top/acl_tap.sv",
    "rtl/top/acl_top.sv",
    "rtl/top/acl_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "hclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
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
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "acl_tb",
    "files": [
      "tb/acl_fault_pkg.sv",
      "model/acl_model_pkg.sv",
      "tb/acl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=backpressure",
      "+test=config",
      "+test=resets",
      "+test=bist",
      "+test=tap",
      "+test=bus",
      "+test=bistfault",
      "+test=sweep",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acl_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "acl_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/acl_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

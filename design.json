{
  "top": "larch_hdrc",
  "files": [
    "rtl/hdrc_pkg.sv",
    "rtl/hdrc_reset_sync.sv",
    "rtl/hdrc_clock_gate.sv",
    "rtl/hdrc_sram_1p_1024x64.sv",
    "rtl/hdrc_sram_1p_1024x32.sv",
    "rtl/hdrc_sram_2p_1024x32.sv",
    "rtl/hdrc_sram_2p_512x32.sv",
    "rtl/hdrc_rx.sv",
    "rtl/hdrc_black.sv",
    "rtl/hdrc_gain.sv",
    "rtl/hdrc_fusion_lane.sv",
    "rtl/hdrc_ratio.sv",
    "rtl/hdrc_line_store.sv",
    "rtl/hdrc_coder_lane.sv",
    "rtl/hdrc_rate_ctrl.sv",
    "rtl/hdrc_packer.sv",
    "rtl/hdrc_out_fifo.sv",
    "rtl/hdrc_axi_slave.sv",
    "rtl/hdrc_regs.sv",
    "rtl/hdrc_mbist.sv",
    "rtl/larch_hdrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "axi_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "larch_hdrc_tb",
    "files": [
      "tb/larch_hdrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=fullscale",
      "+test=overflow",
      "+test=overflow_frames",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=regs",
      "+test=ratio_dark",
      "+test=widths",
      "+test=frame_boundary",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdrc_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

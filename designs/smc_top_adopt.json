{
  "top": "smc_top",
  "files": [
    "build/eco/adopt/src/rtl/smc_pkg.sv",
    "build/eco/adopt/src/rtl/smc_sync2.sv",
    "build/eco/adopt/src/rtl/smc_reset_sync.sv",
    "build/eco/adopt/src/rtl/smc_clock_gate.sv",
    "build/eco/adopt/src/rtl/smc_crc32_update.sv",
    "build/eco/adopt/src/rtl/smc_ram_64x256.sv",
    "build/eco/adopt/src/rtl/smc_regfile_128x64.sv",
    "build/eco/adopt/src/rtl/smc_lane_*.sv",
    "build/eco/adopt/src/rtl/smc_lane.sv",
    "build/eco/adopt/src/rtl/smc_rx_*.sv",
    "build/eco/adopt/src/rtl/smc_ret_*.sv",
    "build/eco/adopt/src/rtl/smc_ahb_*.sv",
    "build/eco/adopt/src/rtl/smc_top_*.sv",
    "build/eco/adopt/src/rtl/smc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "sd0_rx_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "sd1_rx_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "sd2_rx_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "sd3_rx_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "sd4_rx_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "sd5_rx_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "sd6_rx_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "sd7_rx_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "sd0_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "sd1_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "sd2_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "sd3_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "sd4_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "sd5_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "sd6_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "sd7_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd7_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd3_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd4_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd5_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd6_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sd7_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smc_top_tb",
    "files": [
      "build/eco/adopt/src/tb/smc_tb_pkg.sv",
      "build/eco/adopt/src/tb/smc_serdes_model.sv",
      "build/eco/adopt/src/tb/smc_device_model.sv",
      "build/eco/adopt/src/tb/smc_tb_ahb_master.sv",
      "build/eco/adopt/src/tb/smc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=atomics",
      "+test=tx_replay",
      "+test=rx_replay",
      "+test=skew_ppm +skew=20",
      "+test=skew_ppm +skew=24 +expect_no_align",
      "+test=reset_core",
      "+test=reset_lanes",
      "+test=ahb",
      "+test=backpressure",
      "+test=reset_rx_stopped",
      "+test=catch_up +skew=20"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/smc_model/__init__.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "smc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth_top.mk",
    "sdc": [
      "constraints/smc_top.func.sdc"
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

{
  "top": "smc_lane",
  "files": [
    "build/eco/tx_reset/src/rtl/smc_pkg.sv",
    "build/eco/tx_reset/src/rtl/smc_sync2.sv",
    "build/eco/tx_reset/src/rtl/smc_reset_sync.sv",
    "build/eco/tx_reset/src/rtl/smc_clock_gate.sv",
    "build/eco/tx_reset/src/rtl/smc_crc32_update.sv",
    "build/eco/tx_reset/src/rtl/smc_lane_*.sv",
    "build/eco/tx_reset/src/rtl/smc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "tx_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smc_lane_tb",
    "files": [
      "build/eco/tx_reset/src/tb/lane/smc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2 +rx_ppm=-100 +tx_ppm=100 +skip_percent=25",
      "+test=errors +seed=3",
      "+test=lock +seed=4",
      "+test=overflow +seed=5",
      "+test=credit +seed=6",
      "+test=vectors",
      "+test=reset_core +seed=7",
      "+test=reset_rx +seed=8",
      "+test=reset_tx +seed=9",
      "+test=reset_core +seed=10 +rx_ppm=-100 +tx_ppm=100",
      "+test=lock +seed=11 +rx_ppm=-100 +tx_ppm=100"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/smc_model/__init__.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/smc_lane/config.mk",
    "sdc": [
      "constraints/smc_lane.func.sdc"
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

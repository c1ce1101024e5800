{
  "top": "wce_top",
  "files": [
    "rtl/common/wce_pkg.sv",
    "rtl/common/wce_sync.sv",
    "rtl/common/wce_reset_sync.sv",
    "rtl/common/wce_clock_gate.sv",
    "rtl/common/wce_clock_mux.sv",
    "rtl/common/wce_clock_switch.sv",
    "rtl/common/wce_sram_128x64.sv",
    "rtl/common/wce_check_arm.sv",
    "rtl/link/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "m0_phy_full_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "m1_phy_full_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "m2_phy_full_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "m3_phy_full_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "m0_phy_half_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "m1_phy_half_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "m2_phy_half_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "m3_phy_half_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "m0_phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "m1_phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "m2_phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "m3_phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wce_top_tb",
    "files": [
      "tb/wce_tb_pkg.sv",
      "tb/wce_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay +seed=2",
      "+test=refusal +seed=3",
      "+test=coalesce +seed=4",
      "+test=credit +seed=5",
      "+test=reset +seed=6",
      "+test=reset_min_core +seed=7",
      "+test=reset_min_module +seed=17",
      "+test=rate +seed=8",
      "+test=reorder +seed=9",
      "+test=duplicates +seed=10",
      "+test=test_mode +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wce_reference.py",
  "macros": [
    "fakeregfile_128x64",
    "wce_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wce_top/config.mk",
    "sdc": [
      "constraints/wce_top/full_rate.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

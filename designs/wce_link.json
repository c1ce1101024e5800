{
  "top": "wce_link",
  "files": [
    "rtl/common/wce_pkg.sv",
    "rtl/common/wce_sync.sv",
    "rtl/common/wce_reset_sync.sv",
    "rtl/common/wce_clock_gate.sv",
    "rtl/common/wce_clock_mux.sv",
    "rtl/common/wce_clock_switch.sv",
    "rtl/link/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_full_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_half_clk",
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
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wce_top_tb",
    "files": [
      "rtl/common/wce_pkg.sv",
      "rtl/common/wce_sync.sv",
      "rtl/common/wce_reset_sync.sv",
      "rtl/common/wce_clock_gate.sv",
      "rtl/common/wce_clock_mux.sv",
      "rtl/common/wce_clock_switch.sv",
      "rtl/common/wce_check_arm.sv",
      "rtl/common/wce_sram_128x64.sv",
      "rtl/model/fakeregfile_128x64.sv",
      "rtl/top/*.sv",
      "tb/wce_tb_pkg.sv",
      "tb/wce_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_link0",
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
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/wce_reference.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/wce_link/config.mk",
    "sdc": [
      "constraints/wce_link/full_rate.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

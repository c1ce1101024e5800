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
      "rtl/common/wce_sram_128x64.sv",
      "rtl/link/*.sv",
      "rtl/top/*.sv",
      "rtl/top/*.sv",
      "tb/wce_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/wce_ref.py",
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

// Written by flow/handoff/phy_view.py from the final netlist of top run release_1.4 and doc/interface.rst.
// The PHY side of wce_top, one group of ports for each link module, with the block's directions.
module wce_top_phy (
  m0_phy_full_clk,
  m0_phy_half_clk,
  m0_phy_rst_n,
  m0_rate_half,
  m0_rx_data,
  m0_rx_valid,
  m0_sideband,
  m1_phy_full_clk,
  m1_phy_half_clk,
  m1_phy_rst_n,
  m1_rate_half,
  m1_rx_data,
  m1_rx_valid,
  m1_sideband,
  m2_phy_full_clk,
  m2_phy_half_clk,
  m2_phy_rst_n,
  m2_rate_half,
  m2_rx_data,
  m2_rx_valid,
  m2_sideband,
  m3_phy_full_clk,
  m3_phy_half_clk,
  m3_phy_rst_n,
  m3_rate_half,
  m3_rx_data,
  m3_rx_valid,
  m3_sideband
);

  // MODULE 0
  input m0_phy_full_clk;
  input m0_phy_half_clk;
  input m0_phy_rst_n;
  input m0_rate_half;
  input [127:0] m0_rx_data;
  input m0_rx_valid;
  output [15:0] m0_sideband;

  // MODULE 1
  input m1_phy_full_clk;
  input m1_phy_half_clk;
  input m1_phy_rst_n;
  input m1_rate_half;
  input [127:0] m1_rx_data;
  input m1_rx_valid;
  output [15:0] m1_sideband;

  // MODULE 2
  input m2_phy_full_clk;
  input m2_phy_half_clk;
  input m2_phy_rst_n;
  input m2_rate_half;
  input [127:0] m2_rx_data;
  input m2_rx_valid;
  output [15:0] m2_sideband;

  // MODULE 3
  input m3_phy_full_clk;
  input m3_phy_half_clk;
  input m3_phy_rst_n;
  input m3_rate_half;
  input [127:0] m3_rx_data;
  input m3_rx_valid;
  output [15:0] m3_sideband;
endmodule

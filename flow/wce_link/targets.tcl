# OUTLINE
# 3:2 with the long side on the PHY edge (south).
set aspect_ratio 1.5
set aspect_tolerance_pct 5.0
set long_side south

# UTILIZATION AND THRESHOLD FLAVOURS
# Standard cells with taps, no fill, plus macros, over the core.
set utilization_min_pct 58.0
set slvt_max_pct 32.0

# MACROS AND KEEP-OUTS
# The partition holds no macro.
set macro_master ""
set macro_count 0
set macro_name_pattern ""
set bank_pin_sides {}
set bank_orients {}
set keepout_masters {}
set keepout_halo_um {}
set partition_master ""
set partition_instances {}
set partition_gap_um 0.0
set partition_odb ""

# PINS
# Each port belongs to exactly one group, and each group to one edge.
set pin_edges {
  south {phy_full_clk phy_half_clk phy_rst_n rate_half rx_data* rx_valid sideband*}
  north {core_clk core_rst_n rel_ptr* flit_read head_valid head_seq* flit_data*
         crc_errors* refusals* window_errors* rate_is_half link_up
         scan_clk scan_en test_mode scan_in* scan_out*}
}

# PHY lane order: byte lane i is bits 8i to 8i+7, lane 0 at the west end.
set lane_buses {rx_data}
set lane_bits 8
set pin_partitions {}
set pins_over_macro_row {}

# SCAN CHAINS
# Chains 0 to 2 shift on the module tree and chain 3 on the core tree.
set chains {
  0 {tree u_module_clock_mux}
  1 {tree u_module_clock_mux}
  2 {tree u_module_clock_mux}
  3 {tree u_core_clock_mux}
}
set first_stage_pattern {*stage1*}

# ROUTING
set bottom_routing_layer M1
set top_routing_layer M6
set flow_scripts {flow/wce_link/*.tcl flow/common/*.tcl}

# CHANNELS
set channel_max_um 12.0

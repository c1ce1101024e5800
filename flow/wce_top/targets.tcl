# OUTLINE
# The height follows the stack, so the top has no aspect target.
set aspect_ratio ""
set aspect_tolerance_pct ""
set long_side ""

# UTILIZATION AND THRESHOLD FLAVOURS
# The numerator counts the cells and taps of every level and the macros.
# The partitions' cells come from their routed database.
set utilization_min_pct 53.0
set slvt_max_pct 32.0
set partition_odb build/wce_link/final.odb

# PARTITIONS
# On the south edge, west to east in PHY order, 0.216 um apart, so that
# each copy starts on a multiple of the site and the M5 and M6 track pitch.
set partition_master wce_link
set partition_instances {u_link0 u_link1 u_link2 u_link3}
set partition_gap_um 0.216

# MACROS AND KEEP-OUTS
# Slice k has bank 0 west of its pair channel, mirrored so that its pins face
# east, and bank 1 east of it with its pins facing west.
set macro_master fakeregfile_128x64
set macro_count 14
set macro_name_pattern {gen_slice\\\[(\d+)\\\]\..*u_bank([01])\.}
set bank_pin_sides {0 east 1 west}
set bank_orients {0 MY 1 R0}
set keepout_masters {fakeregfile_128x64 wce_link}
set keepout_halo_um {0.054 0.54}

# PINS
set pin_edges {
  south {m*_phy_full_clk m*_phy_half_clk m*_phy_rst_n m*_rate_half m*_rx_data* m*_rx_valid m*_sideband*}
  north {db_data* db_header* db_valid db_credit status* core_clk core_rst_n}
  {west east} {scan_clk scan_en test_mode scan_in* scan_out*}
}

# Each module's pins lie on its own partition, lanes west to east.
set lane_buses {m0_rx_data m1_rx_data m2_rx_data m3_rx_data}
set lane_bits 8
set pin_partitions {m0_ u_link0 m1_ u_link1 m2_ u_link2 m3_ u_link3}
set pins_over_macro_row {db_* status*}

# SCAN CHAINS
# Chain 4N+j runs through chain j of u_linkN. Chains 16 to 19 are the top's
# own, all on the core tree.
set chains {
  0 {partition u_link0 0}   1 {partition u_link0 1}   2 {partition u_link0 2}   3 {partition u_link0 3}
  4 {partition u_link1 0}   5 {partition u_link1 1}   6 {partition u_link1 2}   7 {partition u_link1 3}
  8 {partition u_link2 0}   9 {partition u_link2 1}  10 {partition u_link2 2}  11 {partition u_link2 3}
  12 {partition u_link3 0}  13 {partition u_link3 1}  14 {partition u_link3 2}  15 {partition u_link3 3}
  16 {tree u_core_clock_mux}
  17 {tree u_core_clock_mux}
  18 {tree u_core_clock_mux}
  19 {tree u_core_clock_mux}
}
set first_stage_pattern {*stage1*}

# ROUTING
set bottom_routing_layer M1
set top_routing_layer M7
set flow_scripts {flow/wce_top/*.tcl flow/common/*.tcl}

# CHANNELS
# The merge channel north of the partitions and the gaps along the macro row.
set channel_max_um 12.0

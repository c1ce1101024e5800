# Written by flow/handoff/write_sdc.tcl from constraints/wce_link/scan_shift.sdc on partition run release_1.4, corner SS.
# Times are in ps and loads in fF, the units of the ASAP7 libraries. Measured
# clock arrivals stand as figures, so this file differs between corners only in them.

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Shift selects scan_clk at every clock root and the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester stops both PHY word clocks during shift. Only the switch
# enables run on them, and they are on no chain.
set_case_analysis 0 [get_ports {phy_full_clk phy_half_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOUNDARY
# The same drivers and loads as in the functional modes.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PROPAGATION
# The measurement propagates every clock with a source, as the routed trees require.
set_propagated_clock [get_clocks scan_clk]

# TEST INTERFACE
# The tester drives and samples every pin on scan_clk, with half a period
# on each side.
# scan_clk: mean register arrival 226.7 ps at SS, measured with mean_clock_arrival on partition run release_1.4.
# The input delays that follow add it to their budgets, and the output delays take it from theirs,
# because the neighbour's register sees the same insertion.
set_input_delay -clock scan_clk -max 5226.7 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 226.7 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 4773.3 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min -226.7 [get_ports {scan_out[*]}]

# In test mode the resets follow their pins, so they are timed like the
# functional pins, which reach the flops' data inputs during shift too.
set_input_delay -clock scan_clk -max 5226.7 [get_ports {rx_data[*] rx_valid rel_ptr[*] flit_read rate_half phy_rst_n core_rst_n}]
set_input_delay -clock scan_clk -min 226.7 [get_ports {rx_data[*] rx_valid rel_ptr[*] flit_read rate_half phy_rst_n core_rst_n}]
set_output_delay -clock scan_clk -max 4773.3 [get_ports {sideband[*] head_valid head_seq[*] flit_data[*] crc_errors[*] refusals[*] window_errors[*] rate_is_half link_up}]
set_output_delay -clock scan_clk -min -226.7 [get_ports {sideband[*] head_valid head_seq[*] flit_data[*] crc_errors[*] refusals[*] window_errors[*] rate_is_half link_up}]

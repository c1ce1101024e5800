# Written by flow/handoff/write_sdc.tcl from constraints/wce_top/scan_shift.sdc on top run release_1.4, corner SS.
# Times are in ps and loads in fF, the units of the ASAP7 libraries. Measured
# clock arrivals stand as figures, so this file differs between corners only in them.

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

set_propagated_clock [get_clocks scan_clk]

# TEST CONTROLS
# Shift holds test_mode high, so every clock mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# The tester stops the PHY word clocks during shift. They reach only the
# switches' enable flops inside the partitions, which are on no chain. Their
# 16 D pins (full_enable, full_stage1, half_enabled and half_stage1 of each
# u_linkN/u_clock_switch) then have no clock and are left untimed in shift;
# full_rate and half_rate time them.
set_case_analysis 0 [get_ports {m*_phy_full_clk m*_phy_half_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit has only a typical view of the register file, so its arcs carry
# twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# TEST INTERFACE
# The tester drives and samples every pin on scan_clk, with half a period on
# each side, as at the partition's own pins.
# scan_clk: mean register arrival 459.2 ps at SS, measured with mean_clock_arrival on top run release_1.4.
# The input delays that follow add it to their budgets, and the output delays take it from theirs,
# because the neighbour's register sees the same insertion.
set_input_delay -clock scan_clk -max 5459.2 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 459.2 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 4540.8 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min -459.2 [get_ports {scan_out[*]}]

# In test mode the resets follow their pins past the synchronizers, so they
# are timed like the functional pins, which reach the flops' data inputs in
# shift too.
set_input_delay -clock scan_clk -max 5459.2 [get_ports {db_credit core_rst_n m*_rx_data[*] m*_rx_valid m*_phy_rst_n m*_rate_half}]
set_input_delay -clock scan_clk -min 459.2 [get_ports {db_credit core_rst_n m*_rx_data[*] m*_rx_valid m*_phy_rst_n m*_rate_half}]
set_output_delay -clock scan_clk -max 4540.8 [get_ports {db_data[*] db_header[*] db_valid status[*] m*_sideband[*]}]
set_output_delay -clock scan_clk -min -459.2 [get_ports {db_data[*] db_header[*] db_valid status[*] m*_sideband[*]}]

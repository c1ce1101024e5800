# Written by flow/handoff/write_sdc.tcl from constraints/wce_top/half_rate.sdc on top run release_1.4, corner FF.
# Times are in ps and loads in fF, the units of the ASAP7 libraries. Measured
# clock arrivals stand as figures, so this file differs between corners only in them.

# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]

# ASYNCHRONOUS SOURCE
# The asynchronous inputs are referred to this virtual clock, which stands for
# their unrelated source. A path starts only at a clocked pin, so without it
# their bound of one period would time no path. It takes the period and
# limits of core_clk, after which it is named.
create_clock -name core_clk_async_virtual -period 1000

# MODULE CLOCKS
create_clock -name m0_phy_full -period 1000 [get_ports m0_phy_full_clk]
create_clock -name m0_phy_half -period 2000 [get_ports m0_phy_half_clk]
create_clock -name m1_phy_full -period 1000 [get_ports m1_phy_full_clk]
create_clock -name m1_phy_half -period 2000 [get_ports m1_phy_half_clk]
create_clock -name m2_phy_full -period 1000 [get_ports m2_phy_full_clk]
create_clock -name m2_phy_half -period 2000 [get_ports m2_phy_half_clk]
create_clock -name m3_phy_full -period 1000 [get_ports m3_phy_full_clk]
create_clock -name m3_phy_half -period 2000 [get_ports m3_phy_half_clk]

# PHY VIRTUAL CLOCKS
# The module clocks reach no register of the top, because the partition's view
# folds its own tree into its arcs. The PHY port delays are therefore counted
# from a virtual clock that arrives when the partition's registers are clocked,
# which stands for the PHY's clock at the end of its tree. Counted from the
# port's own edge, the 40 ps minimum would miss hold by the whole tree.
create_clock -name m0_phy_half_virtual -period 2000
create_clock -name m1_phy_half_virtual -period 2000
create_clock -name m2_phy_half_virtual -period 2000
create_clock -name m3_phy_half_virtual -period 2000

# 173.6 ps at FF, the partition's mean register arrival of its module clock,
# as typed in constraints/wce_top/common.tcl from mean_clock_arrival on the routed partition.
# This hand-off measured phy_half_mux at 172.8 ps on partition run release_1.4.
set_clock_latency -source 173.6 [get_clocks m*_phy_half_virtual]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks {core_clk core_clk_async_virtual m*_phy_full*}]
set_clock_uncertainty -setup 60 [get_clocks m*_phy_half*]
set_clock_uncertainty -hold 10 [all_clocks]

# PROPAGATION
set_propagated_clock [get_clocks {core_clk m*_phy_full m*_phy_half}]

# TEST CONTROLS
# Functional use holds test_mode low, so every clock mux passes its
# functional clock.
set_case_analysis 0 [get_ports test_mode]
# The tester holds scan_clk low in functional use. The partitions' views
# carry scan_clk arcs for shift, which must not be read as clock pins
# without a clock here.
set_case_analysis 0 [get_ports scan_clk]
# Functional use holds scan_en low, so every scan flop takes its D input
# and no flop selects scan_in.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# DOORBELL AND STATUS PORTS
# core_clk: mean register arrival 215.1 ps at FF, measured with mean_clock_arrival on top run release_1.4.
# The input delays that follow add it to their budgets, and the output delays take it from theirs,
# because the neighbour's register sees the same insertion.
set_input_delay -clock core_clk -max 665.1 [get_ports db_credit]
set_input_delay -clock core_clk -min 215.1 [get_ports db_credit]
set_output_delay -clock core_clk -max 284.9 [get_ports {db_data[*] db_header[*] db_valid}]
set_output_delay -clock core_clk -min -215.1 [get_ports {db_data[*] db_header[*] db_valid}]
set_output_delay -clock core_clk -max 234.9 [get_ports {status[*]}]
set_output_delay -clock core_clk -min -215.1 [get_ports {status[*]}]

# PHY PORTS
set_input_delay -clock m0_phy_half_virtual -max 800 [get_ports {m0_rx_data[*] m0_rx_valid}]
set_input_delay -clock m0_phy_half_virtual -min 40 [get_ports {m0_rx_data[*] m0_rx_valid}]
set_output_delay -clock m0_phy_half_virtual -max 800 [get_ports {m0_sideband[*]}]
set_output_delay -clock m0_phy_half_virtual -min 0 [get_ports {m0_sideband[*]}]
set_input_delay -clock m1_phy_half_virtual -max 800 [get_ports {m1_rx_data[*] m1_rx_valid}]
set_input_delay -clock m1_phy_half_virtual -min 40 [get_ports {m1_rx_data[*] m1_rx_valid}]
set_output_delay -clock m1_phy_half_virtual -max 800 [get_ports {m1_sideband[*]}]
set_output_delay -clock m1_phy_half_virtual -min 0 [get_ports {m1_sideband[*]}]
set_input_delay -clock m2_phy_half_virtual -max 800 [get_ports {m2_rx_data[*] m2_rx_valid}]
set_input_delay -clock m2_phy_half_virtual -min 40 [get_ports {m2_rx_data[*] m2_rx_valid}]
set_output_delay -clock m2_phy_half_virtual -max 800 [get_ports {m2_sideband[*]}]
set_output_delay -clock m2_phy_half_virtual -min 0 [get_ports {m2_sideband[*]}]
set_input_delay -clock m3_phy_half_virtual -max 800 [get_ports {m3_rx_data[*] m3_rx_valid}]
set_input_delay -clock m3_phy_half_virtual -min 40 [get_ports {m3_rx_data[*] m3_rx_valid}]
set_output_delay -clock m3_phy_half_virtual -max 800 [get_ports {m3_sideband[*]}]
set_output_delay -clock m3_phy_half_virtual -min 0 [get_ports {m3_sideband[*]}]

# STOPPED LEG
# The partition's view holds the arcs of its PHY registers through both legs
# of the switch. At half rate the switch holds its full leg off (the same
# case analysis as in the partition's half_rate constraints), so no register
# is clocked through it and its arcs are not paths in this mode. The half
# leg's arcs keep their check against the PHY's half-rate clock.
set_false_path -from [get_clocks m0_phy_half_virtual] -to [get_clocks m0_phy_full]
set_false_path -from [get_clocks m0_phy_full] -to [get_clocks m0_phy_half_virtual]
set_false_path -from [get_clocks m1_phy_half_virtual] -to [get_clocks m1_phy_full]
set_false_path -from [get_clocks m1_phy_full] -to [get_clocks m1_phy_half_virtual]
set_false_path -from [get_clocks m2_phy_half_virtual] -to [get_clocks m2_phy_full]
set_false_path -from [get_clocks m2_phy_full] -to [get_clocks m2_phy_half_virtual]
set_false_path -from [get_clocks m3_phy_half_virtual] -to [get_clocks m3_phy_full]
set_false_path -from [get_clocks m3_phy_full] -to [get_clocks m3_phy_half_virtual]

# ASYNCHRONOUS INPUTS
# The resets are released through two-flop synchronizers and rate_half enters
# the enable synchronizers of the switch. mN_phy_rst_n also reaches the first
# stage of partition N's two-flop level synchronizer u_phy_reset_sync. One
# period of the faster clock keeps the skew between their copies under one
# destination cycle. The input delay of 0 on the virtual clock starts these
# bounded paths.
set_input_delay 0 -clock core_clk_async_virtual [get_ports {core_rst_n m*_phy_rst_n m*_rate_half}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n m*_phy_rst_n m*_rate_half}]
# These inputs change at any time, so a hold check has no meaning on them.
set_false_path -hold -from [get_ports {core_rst_n m*_phy_rst_n m*_rate_half}]

# SCAN OUTPUTS
# The chains shift only in scan_shift, where scan_out has its budget. In
# functional use the last flop of each chain still drives its port, and one
# period keeps that output short.
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Nothing samples scan_out in functional use, so it has no hold check.
set_false_path -hold -to [get_ports {scan_out[*]}]

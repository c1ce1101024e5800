# Written by flow/handoff/write_sdc.tcl from constraints/wce_link/full_rate.sdc on partition run release_1.4, corner FF.
# Times are in ps and loads in fF, the units of the ASAP7 libraries. Measured
# clock arrivals stand as figures, so this file differs between corners only in them.

# CLOCKS
create_clock -name phy_full -period 1000 [get_ports phy_full_clk]
create_clock -name phy_half -period 2000 [get_ports phy_half_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
# The asynchronous inputs below are referred to this virtual clock, which
# stands for their unrelated source. A path starts only at a clocked pin, so
# without it their bound of one period would time no path. It takes the
# period and limits of core_clk, after which it is named.
create_clock -name core_clk_async_virtual -period 1000

# Link training holds the switch on its full leg in this mode, so the
# synchronized enables are fixed and only phy_full reaches the module tree.
set_case_analysis 1 [get_pins u_clock_switch.u_full_gate/B]
set_case_analysis 0 [get_pins u_clock_switch.u_half_gate/B]

# Functional use keeps test_mode and scan_en low, and scan_in is then
# selected by no flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# The module clock is named at the test mux output, where its tree starts.
create_generated_clock -name phy_full_mux -source [get_ports phy_full_clk] -master_clock phy_full -divide_by 1 -combinational [get_pins u_module_clock_mux.u_mux/Y]

set_clock_uncertainty -setup 30 [get_clocks {phy_full phy_full_mux core_clk core_clk_async_virtual}]
set_clock_uncertainty -setup 60 [get_clocks phy_half]
set_clock_uncertainty -hold 10 [get_clocks {phy_full phy_full_mux phy_half core_clk core_clk_async_virtual}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOUNDARY
# Every input is driven by a mid-size buffer of the top, and every output
# sees about 50 um of top wiring and one gate. The partition's views are
# written from views.sdc, which sets no driving cell.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PROPAGATION
# The measurement propagates every clock with a source, as the routed trees require.
set_propagated_clock [get_clocks {phy_full phy_half core_clk phy_full_mux}]

# PHY INTERFACE
# phy_full_mux: mean register arrival 173.6 ps at FF, measured with mean_clock_arrival on partition run release_1.4.
# Of these, 83.3 ps lie before the clock's definition point at u_module_clock_mux.u_mux/Y, which an STA
# adds to the port delays of a generated clock itself, so 90.3 ps are written.
# The input delays that follow add it to their budgets, and the output delays take it from theirs,
# because the neighbour's register sees the same insertion.
set_input_delay -clock phy_full_mux -max 490.3 [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock phy_full_mux -min 130.3 [get_ports {rx_data[*] rx_valid}]
set_output_delay -clock phy_full_mux -max 309.7 [get_ports {sideband[*]}]
set_output_delay -clock phy_full_mux -min -90.3 [get_ports {sideband[*]}]

# CORE INTERFACE
# Both sides of every north pin are registers, so the period is split
# evenly between the partition and the top.
# core_clk: mean register arrival 110.5 ps at FF, measured with mean_clock_arrival on partition run release_1.4.
# The input delays that follow add it to their budgets, and the output delays take it from theirs,
# because the neighbour's register sees the same insertion.
set_input_delay -clock core_clk -max 610.5 [get_ports {rel_ptr[*] flit_read}]
set_input_delay -clock core_clk -min 110.5 [get_ports {rel_ptr[*] flit_read}]
set_output_delay -clock core_clk -max 389.5 [get_ports {head_valid head_seq[*] flit_data[*] crc_errors[*] refusals[*] window_errors[*] rate_is_half link_up}]
set_output_delay -clock core_clk -min -110.5 [get_ports {head_valid head_seq[*] flit_data[*] crc_errors[*] refusals[*] window_errors[*] rate_is_half link_up}]

# CROSSINGS
# Gray pointers, the release pointer, the FIFO words and the synchronized
# status bits cross between the module clock and core_clk. Each is bounded
# to one period of the faster clock so that its bits cannot skew by more
# than one destination cycle, and hold does not apply across the crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks phy_full_mux] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_full_mux]
set_false_path -hold -from [get_clocks phy_full_mux] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_full_mux]

# The switch enables cross between the two word clocks through their own
# two-flop synchronizers, and the half-leg enable reaches core_clk as
# rate_is_half, bounded and without hold like the crossings above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks phy_full] -to [get_clocks phy_half]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks phy_half] -to [get_clocks phy_full]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks phy_half] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks phy_full] -to [get_clocks phy_half]
set_false_path -hold -from [get_clocks phy_half] -to [get_clocks phy_full]
set_false_path -hold -from [get_clocks phy_half] -to [get_clocks core_clk]

# ASYNCHRONOUS INPUTS
# rate_half and both resets are asynchronous at the pins and enter through
# two-flop synchronizers, so they get a bound of one period and no hold.
# Their input delay of 0 on the virtual clock starts the bounded paths.
set_input_delay 0 -clock core_clk_async_virtual [get_ports {rate_half phy_rst_n core_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rate_half phy_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {rate_half phy_rst_n core_rst_n}]

# SCAN OUTPUTS
# The chains shift only in scan_shift, where scan_out has its budget. Here
# the last flop of each chain is bounded so that its output stays short.
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

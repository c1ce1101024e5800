# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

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

source /opt/signoff/sdc.tcl

# TEST INTERFACE
# The tester drives and samples every pin on scan_clk, with half a period on
# each side, as at the partition's own pins.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# In test mode the resets follow their pins past the synchronizers, so they
# are timed like the functional pins, which reach the flops' data inputs in
# shift too.
set other_inputs [get_ports {db_credit core_rst_n m*_rx_data[*] m*_rx_valid m*_phy_rst_n m*_rate_half}]
set other_outputs [get_ports {db_data[*] db_header[*] db_valid status[*] m*_sideband[*]}]
set_input_delay {*}$scan_outside -max 5000 $other_inputs
set_input_delay {*}$scan_outside -min 0 $other_inputs
set_output_delay {*}$scan_outside -max 5000 $other_outputs
set_output_delay {*}$scan_outside -min 0 $other_outputs

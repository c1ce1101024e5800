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

source /opt/signoff/sdc.tcl

# TEST INTERFACE
# The tester drives and samples every pin on scan_clk, with half a period
# on each side.
set scan_clock [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_clock -max 5000 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max 5000 $scan_outputs
set_output_delay {*}$scan_clock -min 0 $scan_outputs

# In test mode the resets follow their pins, so they are timed like the
# functional pins, which reach the flops' data inputs during shift too.
set other_inputs [get_ports {rx_data[*] rx_valid rel_ptr[*] flit_read rate_half phy_rst_n core_rst_n}]
set other_outputs [get_ports {sideband[*] head_valid head_seq[*] flit_data[*] crc_errors[*] refusals[*] window_errors[*] rate_is_half link_up}]
set_input_delay {*}$scan_clock -max 5000 $other_inputs
set_input_delay {*}$scan_clock -min 0 $other_inputs
set_output_delay {*}$scan_clock -max 5000 $other_outputs
set_output_delay {*}$scan_clock -min 0 $other_outputs

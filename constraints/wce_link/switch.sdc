# Constraints for timing the leg gates of the rate switch on the routed
# partition (flow stage switch_gates, at SS and at FF).
#
# The rate changes in use, and the switch is glitch-free only if each leg's
# enable settles while its word clock is low at the leg gate and holds until
# the falling edge has passed the gate. full_rate and half_rate hold both
# enables by case analysis and scan_shift stops both word clocks, so no mode
# times these paths. Here neither enable is held: both word clocks run, and
# each leg gate, an AND of its word clock and its enable, gets a clock-gating
# check, setup against the rising and hold against the falling edge of its
# clock at the gate. A change from the full to the half leg lowers the full
# enable and then raises the half enable, and a change back does the reverse,
# so the rising and the falling enable of each gate cover both directions.

# CLOCKS
create_clock -name phy_full -period 1000 [get_ports phy_full_clk]
create_clock -name phy_half -period 2000 [get_ports phy_half_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_propagated_clock [all_clocks]

# Functional use keeps test_mode and scan_en low, so the test mux passes
# the switch output.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The same uncertainty, derates, drivers and loads as the functional modes.
set_clock_uncertainty -setup 30 [get_clocks {phy_full core_clk}]
set_clock_uncertainty -setup 60 [get_clocks phy_half]
set_clock_uncertainty -hold 10 [get_clocks {phy_full phy_half core_clk}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# LEG GATES
# Setup and hold margins of 0 on each gate: the enable must be stable
# from the rising to the falling clock edge at the gate.
set_clock_gating_check -setup 0 -hold 0 [get_cells {u_clock_switch.u_full_gate u_clock_switch.u_half_gate}]

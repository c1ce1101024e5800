# Constraints for writing the top's timing views (write_timing_model) for
# hand-off. As with the partition's views, one view serves every mode, so
# every clock is live, the test muxes pass both inputs and clocks that share
# a tree are physically exclusive. No driving cell is set on the inputs,
# because the model would fold it into every arc, and no derate or
# uncertainty, which the user applies to the view's arcs.

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -physically_exclusive -group core_clk -group scan_clk
foreach module {0 1 2 3} {
  create_clock -name m${module}_phy_full -period 1000 [get_ports m${module}_phy_full_clk]
  create_clock -name m${module}_phy_half -period 2000 [get_ports m${module}_phy_half_clk]
  set_clock_groups -physically_exclusive -group m${module}_phy_full -group m${module}_phy_half -group scan_clk
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_load 10 [all_outputs]

# ASYNCHRONOUS INPUTS
# In functional use the resets and rate_half enter two-flop synchronizers:
# their arcs to the functional clocks carry setup for the bound of one
# period and no hold. In shift the resets follow their pins, and their arcs
# to scan_clk keep setup and hold.
set functional_clocks [get_clocks {core_clk m*_phy_full m*_phy_half}]
set asynchronous_inputs [get_ports {core_rst_n m*_phy_rst_n m*_rate_half}]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_inputs -to $functional_clocks
set_false_path -hold -from $asynchronous_inputs -to $functional_clocks

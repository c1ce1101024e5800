# Constraints for writing the partition's timing views (write_timing_model).
#
# One view serves every mode of the top, which defines only the clocks of
# its mode: phy_full or phy_half with core_clk in full_rate and half_rate,
# scan_clk in scan_shift. Every clock is therefore live here. The rate
# switch is not held, and the test muxes pass both their inputs, so that
# the view carries arcs from phy_full_clk, phy_half_clk, core_clk and
# scan_clk. Clocks that share a tree are physically exclusive. The module
# clock is not renamed at the test mux, because write_timing_model stops at
# a generated clock there and would leave rx_data, rx_valid and sideband
# with no arc. No driving cell is set on the inputs, since the model would
# fold it into every arc, and no derate or uncertainty, since the top
# applies its own to the view's arcs.

# CLOCKS
create_clock -name phy_full -period 1000 [get_ports phy_full_clk]
create_clock -name phy_half -period 2000 [get_ports phy_half_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -physically_exclusive -group phy_full -group phy_half -group scan_clk
set_clock_groups -physically_exclusive -group core_clk -group scan_clk
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_load 10 [all_outputs]

# CROSSINGS
# As in the mode constraints: the module clock and core_clk meet only
# through synchronizers and Gray-coded words, bounded to one period and
# without hold. These paths stay inside the partition and give no arc.
foreach module_clock {phy_full phy_half} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $module_clock] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $module_clock]
  set_false_path -hold -from [get_clocks $module_clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $module_clock]
}

# ASYNCHRONOUS INPUTS
# In functional use rate_half and both resets enter through two-flop
# synchronizers: their arcs to the functional clocks carry setup for the
# bound of one period and no hold. In shift the resets follow their pins,
# and their arcs to scan_clk keep setup and hold.
set functional_clocks [get_clocks {phy_full phy_half core_clk}]
set asynchronous_inputs [get_ports {rate_half phy_rst_n core_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_inputs -to $functional_clocks
set_false_path -hold -from $asynchronous_inputs -to $functional_clocks

# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]

# ASYNCHRONOUS SOURCE
# The asynchronous inputs are referred to this virtual clock, which stands for
# their unrelated source. A path starts only at a clocked pin, so without it
# their bound of one period would time no path. It takes the period and
# limits of core_clk, after which it is named.
create_clock -name core_clk_async_virtual -period 1000

# MODULE CLOCKS
foreach module {0 1 2 3} {
    create_clock -name m${module}_phy_full -period 1000 [get_ports m${module}_phy_full_clk]
    create_clock -name m${module}_phy_half -period 2000 [get_ports m${module}_phy_half_clk]
}

# PHY VIRTUAL CLOCKS
# The module clocks reach no register of the top, because the partition's view
# folds its own tree into its arcs. The PHY port delays are therefore counted
# from a virtual clock that arrives when the partition's registers are clocked,
# which stands for the PHY's clock at the end of its tree. Counted from the
# port's own edge, the 40 ps minimum would miss hold by the whole tree.
set phy_period [dict get {full 1000 half 2000} $rate]
foreach module {0 1 2 3} {
    create_clock -name m${module}_phy_${rate}_virtual -period $phy_period
}

# Mean module-clock arrival inside the partition, in ps, for each corner. It
# is the mean register arrival of phy_full_mux from the partition's pin,
# measured with mean_clock_arrival on the routed partition and its SPEF
# (partition run release_1.2, the hand-off's measurement and sign-off's
# clock_arrival figures), and the half leg lies within 1 ps of it. The
# hand-off stops where a measurement differs from these by more than 1 ps.
# The budget used before the tree was 310 ps at the slow corner (350 ps
# insertion less half of the 80 ps skew).
set partition_clock_arrival {slow 278.4 typical 210.2 fast 173.6}

# The flow times the slow corner alone.
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}
set_clock_latency -source [dict get $partition_clock_arrival $role] [get_clocks m*_phy_${rate}_virtual]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks {core_clk core_clk_async_virtual m*_phy_full*}]
set_clock_uncertainty -setup 60 [get_clocks m*_phy_half*]
set_clock_uncertainty -hold 10 [all_clocks]

# PROPAGATION
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk m*_phy_full m*_phy_half}]
}

# TEST CONTROLS
# Functional use holds test_mode low, so every clock mux passes its
# functional clock.
set_case_analysis 0 [get_ports test_mode]
# The tester holds scan_clk low in functional use. The partitions' views
# carry scan_clk arcs for shift, which must not be read as clock pins
# without a clock here.
set_case_analysis 0 [get_ports scan_clk]
# The flow's own constraints leave scan_en free, so that repair sees its net.
if {![info exists scan_enable_free]} {
    # Functional use holds scan_en low, so every scan flop takes its D input
    # and no flop selects scan_in.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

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

# DOORBELL AND STATUS PORTS
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports db_credit]
set_input_delay {*}$core_outside -min 0 [get_ports db_credit]
set_output_delay {*}$core_outside -max 500 [get_ports {db_data[*] db_header[*] db_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {db_data[*] db_header[*] db_valid}]
set_output_delay {*}$core_outside -max 450 [get_ports {status[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {status[*]}]

# PHY PORTS
set phy_budget [dict get {full 400 half 800} $rate]
foreach module {0 1 2 3} {
    set phy_clock m${module}_phy_${rate}_virtual
    set rx_ports [get_ports "m${module}_rx_data\[*\] m${module}_rx_valid"]
    set sideband_ports [get_ports "m${module}_sideband\[*\]"]
    set_input_delay -clock $phy_clock -max $phy_budget $rx_ports
    set_input_delay -clock $phy_clock -min 40 $rx_ports
    set_output_delay -clock $phy_clock -max $phy_budget $sideband_ports
    set_output_delay -clock $phy_clock -min 0 $sideband_ports
}

# STOPPED LEG
# The partition's view holds the arcs of its PHY registers through both legs
# of the switch. At half rate the switch holds its full leg off (the same
# case analysis as in the partition's half_rate constraints), so no register
# is clocked through it and its arcs are not paths in this mode. The half
# leg's arcs keep their check against the PHY's half-rate clock.
if {$rate eq "half"} {
    foreach module {0 1 2 3} {
        set half_outside [get_clocks m${module}_phy_half_virtual]
        set full_leg [get_clocks m${module}_phy_full]
        set_false_path -from $half_outside -to $full_leg
        set_false_path -from $full_leg -to $half_outside
    }
}

# ASYNCHRONOUS INPUTS
set asynchronous_ports [get_ports {core_rst_n m*_phy_rst_n m*_rate_half}]
# The resets are released through two-flop synchronizers and rate_half enters
# the enable synchronizers of the switch. mN_phy_rst_n also reaches the first
# stage of partition N's two-flop level synchronizer u_phy_reset_sync. One
# period of the faster clock keeps the skew between their copies under one
# destination cycle. The input delay of 0 on the virtual clock starts these
# bounded paths.
set_input_delay 0 -clock core_clk_async_virtual $asynchronous_ports
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_ports
# These inputs change at any time, so a hold check has no meaning on them.
set_false_path -hold -from $asynchronous_ports

# SCAN OUTPUTS
# The chains shift only in scan_shift, where scan_out has its budget. In
# functional use the last flop of each chain still drives its port, and one
# period keeps that output short.
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Nothing samples scan_out in functional use, so it has no hold check.
set_false_path -hold -to [get_ports {scan_out[*]}]

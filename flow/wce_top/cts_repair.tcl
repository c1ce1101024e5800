source flow/wce_top/session.tcl

open_design $build_dir/4_1_scan_clock.odb {SS FF}
set_wire_rc -clock -layer M5

# The port budgets count from the mean register arrival once the tree
# exists, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file dirname [info script]]/phy_hold.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Both corners are loaded, so every net, the free scan enable included, is
# held to the slew limits of each.
repair_design -slew_margin 10

# TIMING REPAIR
# Setup at SS and hold at FF. The hold margin covers the change from
# placement estimates to extracted wires.
repair_timing -setup -setup_margin 10 -max_utilization 75

# HOLD CELLS
# The platform bars every xp67 cell, the delay cells among them. One delay
# cell stands for several buffers on the register files' inputs, so they are
# freed for hold repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement

connect_supplies
write_db $build_dir/4_2_cts_repair.odb
report_stage 4_2_cts_repair

source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/4_1_cts.odb {SS FF}
set_wire_rc -clock -layer M5

# The port budgets count from the mean register arrival once the tree
# exists, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Setup at SS and hold at FF in one pass each. The hold margin covers the
# change from placement estimates to extracted wires and the 4 to 6 ps that
# the partition loses in flat timing at the top.
repair_timing -setup -setup_margin 10 -max_utilization 70
repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -max_utilization 70
detailed_placement
check_placement

connect_supplies
write_db $build_dir/4_2_cts_repair.odb
report_stage 4_2_cts_repair

source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/3_2_stitch.odb SS
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Setup only: with ideal clocks the hold figures are not yet meaningful,
# and hold buffers belong after the tree.
repair_timing -setup -setup_margin 0 -max_utilization 70
detailed_placement
check_placement

connect_supplies
write_db $build_dir/3_3_detail_place.odb
report_stage 3_3_detail_place

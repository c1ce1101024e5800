source flow/wce_top/session.tcl

open_design $build_dir/3_2_stitch.odb SS
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Setup only. Clocks are still ideal, so hold is repaired after the tree.
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_3_detail_place.odb
report_stage 3_3_detail_place

source flow/wce_top/session.tcl

open_design $build_dir/4_2_cts_repair.odb {SS FF}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/wce_top/scan_shift.sdc

# The delay cells serve hold repair, as after the tree.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement

# SHIFT HOLD
# In shift the tester drives every input at the mean arrival of scan_clk
# with no minimum delay, while the first flop of each chain and the input
# registers sit early on the tree. Their port paths get hold buffers here,
# which the functional modes do not need.
# The PHY pins stay out of this repair (phy_hold.tcl).
source [file dirname [info script]]/phy_hold.tcl
repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement

connect_supplies
write_db $build_dir/4_3_scan_repair.odb
report_stage 4_3_scan_repair

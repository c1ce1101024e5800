source flow/wce_top/session.tcl
source [file dirname [info script]]/hold_fix.tcl
source [file dirname [info script]]/eco_round.tcl

# LAST HOLD REPAIR ON THE EXTRACTED WIRES
# The functional ECO judges hold after its slew repair, but a net that the
# resizer splits keeps the extracted parasitics of the whole net it was:
# in run route_14 the scan output of u_east_merge.merged_data[230] still
# carried 24.7 fF of wire there, and once routed again its SI load saw a
# net of 5.3 fF and a 35 ps edge in place of 134 ps, and missed hold by
# 14.6 ps at FF in every mode (two endpoints). The ECO's result is
# extracted again here, and the pins still short of hold at FF get delay
# cells of their own; only their nets are routed, with the whole top
# routed again should the router stop on a pin without access point.
open_extracted $build_dir/5_3_eco.odb $::env(FLOW_SDC) $build_dir/5_4_hold_input.spef
source [file dirname [info script]]/phy_hold.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
eco_round {} hold_last FF 5 10 2 $build_dir/reports/5_4_hold_eco_drc.rpt changed
check_placement
connect_supplies

write_db $build_dir/5_4_hold_eco.odb
report_stage 5_4_hold_eco

source flow/wce_top/session.tcl
source flow/eco/eco_round.tcl

# CLOSING TIE ECO
# Every load still more than 10 um from its tie cell after the closing hold
# ECO goes to a tie cell beside it (far_ties.tcl), and only those nets are
# routed again.
open_design $build_dir/5_4_hold_eco.odb SS
set_routing_layers -signal M2-M7 -clock M4-M7

set reach_um 10.0
source [file dirname [info script]]/far_ties.tcl

set repair [list move_far_ties $reach_um]
eco_round $repair tie_eco {} 5 10 2 $build_dir/reports/5_5_tie_eco_drc.rpt changed
check_placement
connect_supplies

write_db $build_dir/5_5_tie_eco.odb

source flow/wce_top/session.tcl

open_design $build_dir/5_2_detail_route.odb {SS FF}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file dirname [info script]]/phy_hold.tcl

# SLEW AND HOLD ON THE ROUTED WIRES
# The repairs so far judged slew and hold on estimated wires. Here the
# routed wires are extracted, slew is repaired, and any load pin that still
# misses hold at FF gets a delay cell of its own (hold_fix.tcl). Only the
# nets on new or resized cells are routed again.
exec env ECO_ODB=$build_dir/5_2_detail_route.odb ECO_SPEF=$build_dir/5_3_eco_input.spef \
    openroad -exit -no_init -no_splash flow/wce_top/extract.tcl >@ stdout 2>@ stderr
read_spef $build_dir/5_3_eco_input.spef
report_worst_slack -min
report_worst_slack -max

source [file dirname [info script]]/hold_fix.tcl
source [file dirname [info script]]/eco_round.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
# Slew is repaired first, on the extracted wires: the repair after global
# routing estimated them, and 163 pins of high-fanout nets read up to 0.6 ns
# against 320 ps in sign-off (run route_11). test_mode is held by case
# analysis, and the resizer leaves a constant net alone, so its case is lifted
# while the nets are repaired: its seven loads read 1.5 ns. The delay cells
# for hold are freed only after the slew repair.
set slew_repair {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports test_mode]
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}
eco_round $slew_repair FF 5 10 2 $build_dir/reports/5_3_eco_drc.rpt 1.0
check_placement
connect_supplies

write_db $build_dir/5_3_eco.odb
report_stage 5_3_eco

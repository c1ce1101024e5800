source flow/wce_top/session.tcl
source flow/eco/eco_round.tcl
source [file dirname [info script]]/slow_inputs.tcl

# CLOSING SLEW ECO
# The closing hold ECO buffers every slow input before each of its routes
# and confirms slew on the extraction after its last route
# (hold_round.tcl); the setup ECO after it swaps cells without a route.
# Here every standard-cell input over the limit less the margin, read on
# the extracted wires of the result, gets a buffer of its own
# (slow_inputs.tcl), and only the nets so changed are routed again. With
# slew mended in this stage alone, a route of the changed nets did not
# converge on the top of the release rebuild release_1.4: one buffer's net,
# beside scan-enable branches, stopped on a scan-enable pin without access
# point (DRT-1231) and then left 15 shorts and spacing violations on M2 and
# M6 for two passes.
set slew_limit_ps 320.0
set slew_margin_ps 10.0
open_extracted $build_dir/5_6_setup_eco.odb $::env(FLOW_SDC) $build_dir/5_7_slew_eco.spef
source [file dirname [info script]]/phy_hold.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set slow [slow_inputs [expr {$slew_limit_ps - $slew_margin_ps}]]
puts "slew ECO: [llength $slow] inputs over [expr {$slew_limit_ps - $slew_margin_ps}] ps at SS"
if {[llength $slow] > 0} {
  eco_round [list split_slow_inputs $slow slew_eco] slew_eco {} 5 10 2 $build_dir/reports/5_7_slew_eco_drc.rpt changed
}
check_placement
connect_supplies

write_db $build_dir/5_7_slew_eco.odb
report_stage 5_7_slew_eco

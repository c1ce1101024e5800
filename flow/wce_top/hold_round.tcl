source flow/wce_top/session.tcl
source flow/eco/eco_round.tcl

set round $::env(ECO_ROUND)
set mode $::env(ECO_MODE)
open_extracted $::env(ECO_INPUT) $::env(ECO_SDC) $build_dir/5_4_hold_${mode}_$round.spef
source [file dirname [info script]]/phy_hold.tcl
source [file dirname [info script]]/far_ties.tcl
source [file dirname [info script]]/slow_inputs.tcl

# The worst hold slack at FF over every path group: find_timing_paths gives
# one path a group, in no order of slack, so the first alone can be another
# group's: on the database of run route_17 a shift session read 29.1 ps so,
# from the removal check of u_core_reset_sync.stage1, where the scan_clk
# group's worst path stood at +17.7 ps.
proc worst_hold {} {
    set paths [find_timing_paths -path_delay min -corner FF -group_path_count 1]
    if {[llength $paths] == 0} {
        error "hold round: no hold path at FF"
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set worst [worst_hold]
# SLOW INPUTS
# Each route of every signal net lays the nets anew, and one of them can
# come out over the slew limit: in the release rebuild release_1.4 the
# round's route left the net from place4719 at 337.0 ps at SS on
# _25386_/B, against 320 ps in sign-off, and in release_1.3 a scan-enable
# branch at 335.4 ps. Every input over the limit less 10 ps on this
# extraction gets a buffer of its own in the round's route
# (slow_inputs.tcl), and a round that finds neither a hold miss nor a slow
# input confirms both on the extraction after the last route.
set slew_threshold_ps 310.0
set slow [slow_inputs $slew_threshold_ps]
puts "hold round: [llength $slow] inputs over $slew_threshold_ps ps"
proc round_repairs {slow prefix} {
    move_far_ties 10.0
    if {[llength $slow] > 0} {
        split_slow_inputs $slow $prefix
    }
}
set cells 0
if {$worst < $::env(ECO_MARGIN) || [llength $slow] > 0} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    set before [llength [[ord::get_db_block] getInsts]]
    # Every signal net is routed again from its guides, as in the functional
    # ECO, whose route converged without violation in every run. A route of
    # the changed nets alone did not converge on this top: on the database
    # of run route_17, with two delay cells of the shift session, its first
    # pass left 44 shorts and spacing violations (scan_in[4] and scan_in[13]
    # against their neighbours on M2 to M6), and the later passes, which give
    # the router more nets but keep the wires of the nets it had, left the
    # same 44 until the round stopped with an error after six routes.
    # Far tie loads move to tie cells beside them in the same route
    # (far_ties.tcl): a changed-net route of the closing tie ECO on the
    # database so routed can stop on pins that it did not route.
    eco_round [list round_repairs $slow hold_slew_${mode}_$round] hold_last_${mode}_$round FF $::env(ECO_MARGIN) 10 2 \
        $build_dir/reports/5_4_hold_${mode}_${round}_drc.rpt signal
    set cells [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
    check_placement
    connect_supplies
    write_db $::env(ECO_OUTPUT)
}
set file [open $::env(ECO_FIGURES) w]
puts $file [format "worst_hold_ps=%.1f\nslow_inputs=%d\ndelay_cells=%d" $worst [llength $slow] $cells]
close $file

source flow/wce_top/session.tcl

# CLOSING HOLD ECO
# The functional ECO judges hold on a net that its slew repair splits with
# the parasitics of the whole net that was, so such a net can come out
# faster once routed (-14.6 ps on two scan paths in run route_14). The shift
# ECO judges shift hold before the functional ECO routes every signal net
# again, and in run route_16 the path from scan_in[13] into u_link3 came out
# at +0.4 ps at FF after it. Each round here extracts the routed database
# again in a session of its own, once with the functional constraints and
# once with the shift constraints, gives every load pin under the margin at
# FF a delay cell and every input over the slew limit less 10 ps at SS a
# buffer, and routes every signal net again (hold_round.tcl). A round that
# finds nothing to mend in either mode confirms both on the extraction after
# the last route, and its input is the result. The flow aims at 5 ps at FF
# on its own extraction, which reads the same rule file as sign-off, corner
# by corner, with the partition's fast view: in run route_16 the two agreed
# to 0.1 ps on the worst functional path.
set margin 5
set modes [list function $::env(FLOW_SDC) shift constraints/wce_top/scan_shift.sdc]
set input $build_dir/5_3_eco.odb
set converged 0
set report {}
set slow_report {}
for {set round 1} {$round <= 3} {incr round} {
    set cells 0
    foreach {mode sdc} $modes {
        set output $build_dir/5_4_hold_${mode}_$round.odb
        set figures $build_dir/reports/5_4_hold_${mode}_$round.figures
        file delete -force $output $figures
        exec env ECO_INPUT=$input ECO_OUTPUT=$output ECO_FIGURES=$figures ECO_ROUND=$round \
            ECO_MODE=$mode ECO_SDC=$sdc ECO_MARGIN=$margin \
            openroad -exit -no_init -no_splash flow/wce_top/hold_round.tcl >@ stdout 2>@ stderr
        set file [open $figures]
        set text [read $file]
        close $file
        if {![regexp -line {^worst_hold_ps=(\S+)$} $text -> worst] || ![regexp -line {^slow_inputs=(\d+)$} $text -> slow]
            || ![regexp -line {^delay_cells=(\d+)$} $text -> added]} {
            error "hold ECO: no figures from the $mode session of round $round in $figures"
        }
        puts "hold ECO: round $round, $mode: $worst ps at FF, $slow slow inputs, $added new cells"
        dict set report $mode $worst
        dict set slow_report $mode $slow
        if {$added > 0} {
            set input $output
            incr cells $added
        }
    }
    if {$cells == 0} {
        set converged 1
        break
    }
}
if {!$converged} {
    error "hold ECO: hold misses or slow inputs still found after three rounds"
}
file copy -force $input $build_dir/5_4_hold_eco.odb
set file [open $build_dir/reports/5_4_hold_eco.figures w]
puts $file "rounds_with_repair=[expr {$round - 1}]"
puts $file "confirmed_hold_function_ps=[dict get $report function]"
puts $file "confirmed_hold_shift_ps=[dict get $report shift]"
puts $file "confirmed_slow_inputs_function=[dict get $slow_report function]"
puts $file "confirmed_slow_inputs_shift=[dict get $slow_report shift]"
close $file

source flow/wce_top/session.tcl

# CLOSING HOLD ECO
# The functional ECO judges hold on a net that its slew repair splits with
# the parasitics of the whole net that was, so such a net can come out
# faster once routed (-14.6 ps on two scan paths in run route_14). Each round
# here extracts the routed database again in a session of its own, gives
# every load pin under the margin at FF a delay cell, and routes only the
# nets that changed. A round that finds nothing to mend confirms the margin
# on the extraction after the last route, and its input is the result.
# The flow aims at 5 ps at FF on its own extraction: the same rule file
# that sign-off reads, corner by corner, and the partition's fast view.
set margin 5
set input $build_dir/5_3_eco.odb
set converged 0
for {set round 1} {$round <= 3} {incr round} {
    set output $build_dir/5_4_hold_round_$round.odb
    set figures $build_dir/reports/5_4_hold_round_$round.figures
    file delete -force $output $figures
    exec env ECO_INPUT=$input ECO_OUTPUT=$output ECO_FIGURES=$figures ECO_ROUND=$round ECO_MARGIN=$margin \
        openroad -exit -no_init -no_splash flow/wce_top/hold_round.tcl >@ stdout 2>@ stderr
    set file [open $figures]
    set text [read $file]
    close $file
    if {![regexp -line {^worst_hold_ps=(\S+)$} $text -> worst] || ![regexp -line {^delay_cells=(\d+)$} $text -> cells]} {
        error "hold ECO: no figures from round $round in $figures"
    }
    puts "hold ECO: round $round found $worst ps at FF and put in $cells delay cells"
    if {$cells == 0} {
        set converged 1
        break
    }
    set input $output
}
if {!$converged} {
    error "hold ECO: pins still under $margin ps at FF after three rounds"
}
file copy -force $input $build_dir/5_4_hold_eco.odb
set file [open $build_dir/reports/5_4_hold_eco.figures w]
puts $file "rounds=[expr {$round - 1}]\nconfirmed_hold_ps=$worst"
close $file

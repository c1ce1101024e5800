source flow/wce_top/session.tcl

set mode $::env(FLOW_MODE)
set stage [env_or_empty FLOW_STAGE]
set corner [env_or_empty FLOW_CORNER]
if {$stage eq ""} {
    set stage 3_3_detail_place
}
if {$corner eq ""} {
    set corner SS
}
open_design $build_dir/$stage.odb $corner

# PARASITICS
# Routed stages read the top's extracted SPEF, earlier ones the router's or
# the placer's estimate. Once the tree is built, its latency is propagated.
set name place_$mode
if {$stage ne "3_3_detail_place"} {
    set name ${stage}_${mode}_$corner
    set ::clock_tree_built 1
    set_wire_rc -clock -layer M5
    set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
}
# The extracted SPEF is read ahead of the SDC, as in sign-off, so that
# at_mean_arrival picks its reference registers from the extracted clock
# arrivals. Estimates need the SDC's clocks first, for the clock wires.
if {$stage eq "final"} {
    read_spef $build_dir/final.spef
    read_sdc constraints/wce_top/$mode.sdc
} else {
    read_sdc constraints/wce_top/$mode.sdc
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

set reports $build_dir/reports
file mkdir $reports
check_setup -verbose > $reports/$name.check.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt
report_stage $name

# FIGURES OF THE TOP
# Utilization counts the cells of every level: the top's own cells and taps,
# the macros, and the cells and taps inside each placed partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_area {block with_taps} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {[[$inst getMaster] isBlock] || $type eq "CORE_SPACER" || (!$with_taps && $type eq "CORE_WELLTAP")} {
            continue
        }
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
    }
    return $area
}
set top_area [cell_area $block 1]
set macro_area 0.0
set slvt 0
set standard 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeregfile_128x64"} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr standard
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set link_db [odb::dbDatabase_create]
odb::read_db $link_db $::env(FLOW_LINK_ODB)
set link_area [cell_area [[$link_db getChip] getBlock] 1]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set every_level [expr {100.0 * ($top_area + $macro_area + 4 * $link_area) / $core_area}]

# Channel widths are read back from the placed partitions and macros.
set link_top 0
set macro_boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "wce_link"} {
        set link_top [expr {max($link_top, [$box yMax])}]
    } elseif {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend macro_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set row_bottom [lindex [lsort -integer -index 2 $macro_boxes] 0 2]
set row_top [lindex [lsort -integer -index 3 -decreasing $macro_boxes] 0 3]
set pair_channels {}
for {set pair 0} {$pair < 7} {incr pair} {
    set west [lindex $macro_boxes [expr {2 * $pair}]]
    set east [lindex $macro_boxes [expr {2 * $pair + 1}]]
    lappend pair_channels [format %.3f [expr {double([lindex $east 0] - [lindex $west 1]) / $dbu}]]
}

# CUTS
# Signal nets whose pins lie on both sides of a vertical line (row ends and
# pair joints) or of a horizontal one (the row's south and north edges).
# Each net counts once, at its pin bounding box.
set row_west [lindex $macro_boxes 0 0]
set row_east [lindex [lsort -integer -index 1 $macro_boxes] end 1]
set vertical_cuts [list $row_west]
for {set pair 1} {$pair < 7} {incr pair} {
    lappend vertical_cuts [lindex $macro_boxes [expr {2 * $pair}] 0]
}
lappend vertical_cuts $row_east
set horizontal_cuts [list $row_bottom $row_top]
set vertical_counts [lrepeat [llength $vertical_cuts] 0]
set horizontal_counts [lrepeat [llength $horizontal_cuts] 0]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index 0
    foreach cut $vertical_cuts {
        if {[lindex $xs 0] < $cut && [lindex $xs end] > $cut && [lindex $ys end] > $link_top} {
            lset vertical_counts $index [expr {[lindex $vertical_counts $index] + 1}]
        }
        incr index
    }
    set index 0
    foreach cut $horizontal_cuts {
        if {[lindex $ys 0] < $cut && [lindex $ys end] > $cut && [lindex $xs end] > $row_west && [lindex $xs 0] < $row_east} {
            lset horizontal_counts $index [expr {[lindex $horizontal_counts $index] + 1}]
        }
        incr index
    }
}

set figures [open $reports/$name.figures a]
puts $figures "vertical_cuts_um=[join [lmap cut $vertical_cuts {format %.1f [expr {double($cut) / $dbu}]}] ,]"
puts $figures "vertical_cut_nets=[join $vertical_counts ,]"
puts $figures "horizontal_cuts_um=[join [lmap cut $horizontal_cuts {format %.1f [expr {double($cut) / $dbu}]}] ,]"
puts $figures "horizontal_cut_nets=[join $horizontal_counts ,]"
puts $figures "top_cells=$standard"
puts $figures "top_cell_area_um2=[format %.1f [cell_area $block 0]]"
puts $figures "top_cell_and_tap_area_um2=[format %.1f $top_area]"
puts $figures "link_cell_and_tap_area_um2=[format %.1f $link_area]"
puts $figures "macro_area_um2=[format %.1f $macro_area]"
puts $figures "core_area_um2=[format %.1f $core_area]"
puts $figures "utilization_every_level_pct=[format %.2f $every_level]"
puts $figures "slvt_pct=[format %.2f [expr {100.0 * $slvt / $standard}]]"
puts $figures "merge_channel_um=[format %.3f [expr {double($row_bottom - $link_top) / $dbu}]]"
puts $figures "north_strip_um=[format %.3f [expr {double([[$block getDieArea] yMax] - $row_top) / $dbu}]]"
puts $figures "pair_channels_um=[join $pair_channels ,]"
close $figures
puts [exec cat $reports/$name.figures]

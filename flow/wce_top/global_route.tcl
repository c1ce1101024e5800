source flow/wce_top/session.tcl

open_design $build_dir/4_3_scan_repair.odb {SS FF}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file dirname [info script]]/phy_hold.tcl

# LAYERS
# Signals use M2 to M7, clocks M4 to M7. A quarter of M2 to M5 is kept back
# for the detailed router, as in the platform's own setting, where the cell
# pins and the macro pins crowd the tracks. M6 and M7 carry only long wires
# and their vias, and keep 10%. At a quarter, the write buses and the
# partition data to the east merge register overflowed one track in 32 gcells
# of the merge channel and the strip. At 15%, once the pair channels had
# grown to 11.98 um and the merge fences stood 6.8 um farther out, the west
# merge register's second_data bus and the east one's first_data bus still
# overflowed one or two tracks in 13 gcells (M2 7, M4 2, M6 4) where they
# enter the row beside its outermost pin edges (run route_10).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# GLOBAL ROUTE
# After the tree and hold repair the router needed 28 rip-up passes to clear
# the pair channels and the merge channel (12 minutes at 4 threads). It may
# take 50, and a route that still overflows writes its map and stops.
set reports $build_dir/reports
file mkdir $reports
file delete -force $reports/congestion.rpt
pin_access
tee -variable route_log [list global_route -verbose -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $reports/congestion.rpt]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow]} {
    error "global route: no congestion report in the router's output"
}
puts "global route: total overflow $overflow"
set figures [open $reports/global_route.figures w]
puts $figures "overflow=$overflow"
close $figures

# CONGESTION MAP
# The console build cannot dump the router's own heat map (GUI-0072), so the
# map is counted from the route guides: in bins of 2.16 um, the length of
# horizontal runs (guides longer than one gcell) on M2, M4 and M6 over the
# track length that the bin offers them after the layer adjustments. Macros
# block M2 and M4, the partitions M2 to M6. Bins from 60 to 80% are green,
# 80 to 100% orange, over 100% red.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round(2.16 * $dbu)}]
set reserve {M2 0.25 M4 0.25 M6 0.10}
set pitch {M2 0.036 M4 0.048 M6 0.064}
proc box_line {group box dbu} {
    return [format "%s %.3f %.3f %.3f %.3f" $group \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set lines [list [box_line die [$block getDieArea] $dbu]]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wce_link"} {
        lappend lines [box_line partitions [$inst getBBox] $dbu]
        lappend blocked [list [$inst getBBox] {M2 M4 M6}]
    } elseif {[[$inst getMaster] isBlock]} {
        lappend lines [box_line macros [$inst getBBox] $dbu]
        lappend blocked [list [$inst getBBox] {M2 M4}]
    }
}

set usage [dict create]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni {M2 M4 M6}} {
            continue
        }
        set box [$guide getBox]
        if {[$box dx] <= [$box dy]} {
            continue
        }
        set row [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
        for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
            set start [expr {max([$box xMin], $column * $bin)}]
            set end [expr {min([$box xMax], ($column + 1) * $bin)}]
            if {$end > $start} {
                dict incr usage $column,$row [expr {$end - $start}]
            }
        }
    }
}

set busiest 0.0
dict for {key length} $usage {
    lassign [split $key ,] column row
    set x [expr {$column * $bin + $bin / 2}]
    set y [expr {$row * $bin + $bin / 2}]
    set capacity 0.0
    foreach layer {M2 M4 M6} {
        set free 1
        foreach entry $blocked {
            lassign $entry box layers
            if {$layer in $layers && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set free 0
            }
        }
        if {$free} {
            set tracks [expr {2.16 / [dict get $pitch $layer] * (1 - [dict get $reserve $layer])}]
            set capacity [expr {$capacity + $tracks * $bin}]
        }
    }
    if {$capacity == 0} {
        continue
    }
    set ratio [expr {double($length) / $capacity}]
    set busiest [expr {max($busiest, $ratio)}]
    if {$ratio > 1.0} {
        set group overflow
    } elseif {$ratio >= 0.8} {
        set group high
    } elseif {$ratio >= 0.6} {
        set group busy
    } else {
        continue
    }
    lappend lines [format "%s %.3f %.3f %.3f %.3f" $group [expr {double($column * $bin) / $dbu}] \
        [expr {double($row * $bin) / $dbu}] [expr {double(($column + 1) * $bin) / $dbu}] [expr {double(($row + 1) * $bin) / $dbu}]]
}
puts [format "global route: busiest bin uses %.0f%% of its horizontal tracks" [expr {100 * $busiest}]]
set figures [open $reports/global_route.figures a]
puts $figures [format "busiest_horizontal_bin_pct=%.1f" [expr {100 * $busiest}]]
close $figures

set file [open $reports/congestion_boxes.txt w]
puts $file [join $lines \n]
close $file

# A route that still overflows stops here, with its map written.
if {$overflow > 0} {
    error "global route: $overflow overflow after 50 passes, see $reports/congestion_boxes.txt"
}

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -max_utilization 75
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -max_utilization 75
# What the repair leaves is shown with its path, and gets delay cells on the
# load pins alone (see flow/eco/eco_round.tcl).
report_checks -path_delay min -corner FF -group_path_count 3 -fields {slew cap fanout} -digits 1
source flow/eco/eco_round.tcl
detailed_placement
hold_by_load_pins hold_groute FF 8 20 4 {estimate_parasitics -global_routing}
# LAST SLEW REPAIR
# The timing and hold repairs above resize and buffer after the slew repair,
# and 44 pins came out over 320 ps at SS in sign-off, up to 589 ps on long
# wires behind small buffers, which the guides' estimate reads within 2%
# (run route_13). Slew is repaired once more on that estimate, with a wider
# margin, before the last incremental route; the ECO stage, whose resizer
# cannot read the extracted wires, mends only overloaded nets.
estimate_parasitics -global_routing
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
connect_supplies
write_db $build_dir/5_1_global_route.odb
report_stage 5_1_global_route

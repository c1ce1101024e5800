source flow/wce_top/session.tcl

# GLOBAL ROUTE OF THE PLACED TRIAL
# Before the tree, with the layer settings of the trial; the same route of
# the placed top of run route_15 ends without overflow.
open_design $build_dir/3_3_detail_place.odb SS
set_wire_rc -clock -layer M5
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set reports $build_dir/reports
file mkdir $reports
pin_access
tee -variable route_log [list global_route -verbose -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow]} {
    error "outline trial: no congestion report in the router's output"
}
puts "outline trial: total overflow $overflow"
set figures [open $reports/outline_trial.figures w]
puts $figures "overflow=$overflow"
close $figures

# CONGESTION MAP
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round(2.16 * $dbu)}]
set reserve {M2 0.15 M4 0.15 M6 0.10}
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
puts [format "outline trial: busiest bin uses %.0f%% of its horizontal tracks" [expr {100 * $busiest}]]
set figures [open $reports/global_route.figures a]
puts $figures [format "busiest_horizontal_bin_pct=%.1f" [expr {100 * $busiest}]]
close $figures

set file [open $reports/congestion_boxes.txt w]
puts $file [join $lines \n]
close $file

# SETUP ON THE GUIDES
estimate_parasitics -global_routing
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end

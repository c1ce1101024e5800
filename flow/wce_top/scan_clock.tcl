source flow/wce_top/session.tcl

open_design $build_dir/4_1_cts.odb FF
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) fast
read_sdc constraints/wce_top/scan_shift.sdc
estimate_parasitics -placement

# SCAN CLOCK OF THE PARTITIONS
# In shift the top's registers take scan_clk through the core clock mux and
# its tree, while each partition takes it at its own scan_clk pin, straight
# from the port on the west edge. Left so, the partitions' registers were
# clocked 150 to 440 ps (SS) before the top's, and about 1,200 boundary paths
# missed hold by up to 300 ps. The port gets a buffer of its own, and each
# partition pin a chain of buffers beside it, lengthened until the pin sees
# its edge when the partition's registers are clocked with the top's: at the
# arrival of the partition's core_clk pin on the top's tree, corrected by
# the difference of the two insertions that the partition's view gives.
# The chains are matched at FF, where hold binds. A chain of small buffers
# slows more from FF to SS than the tree does, so at SS the partitions'
# registers come out up to 50 ps later than the top's, against the 230 ps of
# hold slack that the paths from the top into the partitions have there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc view_insertion {pin_name} {
    foreach file [string map {%CORNER% FF} $::env(FLOW_EXTRA_LIBS)] {
        if {![string match *wce_link_FF.lib $file]} {
            continue
        }
        set text [exec cat $file]
        set start [string first "pin(\"$pin_name\")" $text]
        set block_text [string range $text $start [expr {$start + 4000}]]
        if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"} $block_text -> low] ||
            ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"} $block_text -> high]} {
            error "scan clock: no insertion for $pin_name in $file"
        }
        return [expr {($low + $high) / 2.0}]
    }
    error "scan clock: the partition's fast view is not loaded"
}
set offset [expr {[view_insertion core_clk] - [view_insertion scan_clk]}]
puts [format "scan clock: partition insertion differs by %.1f ps (core_clk less scan_clk)" $offset]

proc arrival_ps {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# The resizer's own insert_buffer keeps the parasitic estimate current, which
# edits made through the database alone did not.
proc buffer_pins {master pins location name} {
    set net [get_nets -of_objects [lindex $pins 0]]
    insert_buffer -buffer_cell $master -net $net -load_pins $pins -location $location \
        -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
}

# Port buffer
set port_box [[$block findBTerm scan_clk] getBBox]
buffer_pins BUFx12f_ASAP7_75t_SL [get_pins -of_objects [get_nets scan_clk] -filter "direction == input"] \
    [list [expr {double([$port_box xMax]) / $dbu + 2.0}] [expr {double([$port_box yMin]) / $dbu}]] scan_clk_port_buffer

# Delay chains
# Each chain starts with one buffer at its pin, so that the port's net keeps
# its final load while the targets are measured and the chains grow.
set locations {}
foreach module {0 1 2 3} {
    set box [[[$block findInst u_link$module] findITerm scan_clk] getBBox]
    lappend locations [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([$box yMax]) / $dbu + 0.5}]]
    buffer_pins BUFx4_ASAP7_75t_SL [get_pins u_link$module/scan_clk] [lindex $locations end] scan_delay_${module}_0
}
# Trunk repeaters
# The port buffer drove the four chain heads and the core clock mux over up
# to 300 um, and the chain heads read up to 0.8 ns of slew in sign-off
# against 320 ps (run route_11). Each chain head now gets a BUFx12f every
# 80 um on its way back towards the port, at the height of the chain head,
# before the chains are matched.
# The resizer may append a number to a new buffer's name, so each buffer is
# found as the driver of the pin that it feeds.
proc driver_input {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    return [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
}
set port_x [expr {double([$port_box xMax]) / $dbu + 2.0}]
foreach module {0 1 2 3} {
    lassign [lindex $locations $module] head_x head_y
    set repeaters [expr {int(($head_x - $port_x) / 80.0)}]
    set load [driver_input [get_pins u_link$module/scan_clk]]
    for {set step $repeaters} {$step >= 1} {incr step -1} {
        buffer_pins BUFx12f_ASAP7_75t_SL $load [list [expr {$port_x + 80.0 * $step}] $head_y] scan_trunk_${module}_$step
        set load [driver_input $load]
    }
    puts "scan clock: u_link$module chain head with $repeaters trunk repeaters"
}

# The core clock mux's scan input hung on the port buffer's net with no
# repeater over about 200 um, and read 411 ps of slew at SS in sign-off
# against 320 ps (run route_13). It gets a BUFx12f every 80 um on an
# L-shaped path back from the mux, first along the mux's column to the port
# buffer's height, then along that row, before the chains are matched.
set mux_pin [get_pins u_core_clock_mux.u_mux/B1]
set mux_box [[sta::sta_to_db_pin $mux_pin] getBBox]
set mux_x [expr {double([$mux_box xMin]) / $dbu}]
set mux_y [expr {double([$mux_box yMin]) / $dbu}]
set port_y [expr {double([$port_box yMin]) / $dbu}]
set rise [expr {abs($mux_y - $port_y)}]
set mux_repeaters [expr {int(($rise + $mux_x - $port_x - 10.0) / 80.0)}]
set load $mux_pin
for {set step 1} {$step <= $mux_repeaters} {incr step} {
    set along [expr {80.0 * $step}]
    if {$along <= $rise} {
        set location [list $mux_x [expr {$mux_y + ($port_y > $mux_y ? $along : -$along)}]]
    } else {
        set location [list [expr {$mux_x - ($along - $rise)}] $port_y]
    }
    buffer_pins BUFx12f_ASAP7_75t_SL $load $location scan_mux_trunk_$step
    set load [driver_input $load]
}
puts "scan clock: core clock mux with $mux_repeaters trunk repeaters"

foreach module {0 1 2 3} {
    set target [expr {[arrival_ps u_link$module/core_clk] + $offset}]
    set stage 0
    while {[arrival_ps u_link$module/scan_clk] < $target - 8.0} {
        if {$stage >= 60} {
            error "scan clock: u_link$module still short of its target after 60 buffers"
        }
        incr stage
        buffer_pins BUFx2_ASAP7_75t_SL [get_pins u_link$module/scan_clk] [lindex $locations $module] scan_delay_${module}_$stage
    }
    puts [format "scan clock: u_link%d pin at %.1f ps against %.1f ps, %d buffers" $module \
        [arrival_ps u_link$module/scan_clk] $target [expr {$stage + 1}]]
}

detailed_placement
check_placement

connect_supplies
write_db $build_dir/4_1_scan_clock.odb
report_stage 4_1_scan_clock

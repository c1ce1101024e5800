source flow/wce_top/session.tcl

open_design $build_dir/2_5_scan.odb SS
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MERGE REGISTER FENCES
# The west and east merge registers stand in fences beside the ends of the
# macro row, with the gates that select their inputs. Each write bus then
# enters the row from its own end and crosses it over the macros on M6 and in
# the channel. Placed freely, each bit settled under its own slice, and both
# partitions' wires for it ran along the merge channel, which overflowed.

# Combinational cells that drive the named input pins, to the given depth.
proc input_cone {inst pins depth} {
    set cone {}
    if {$depth == 0} {
        return $cone
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ($pins ne "*" && [[$iterm getMTerm] getName] ni $pins)} {
            continue
        }
        foreach driver [$net getITerms] {
            set source [$driver getInst]
            set name [[$source getMaster] getName]
            if {![$driver isOutputSignal] || [[$source getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
                continue
            }
            lappend cone $source {*}[input_cone $source * [expr {$depth - 1}]]
        }
    }
    return $cone
}

set row_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend row_boxes [$inst getBBox]
    }
}
set row_west [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]]
set row_east [tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]]
set row_south [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]]
set row_north [tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]]
set fence_width [expr {round(32.4 * $dbu)}]
set fence_gap [expr {round(0.54 * $dbu)}]
foreach {side x0 x1} [list west [expr {$row_west - $fence_gap - $fence_width}] [expr {$row_west - $fence_gap}] \
                           east [expr {$row_east + $fence_gap}] [expr {$row_east + $fence_gap + $fence_width}]] {
    set region [odb::dbRegion_create $block ${side}_merge]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $row_south $x1 $row_north
    set members {}
    foreach inst [$block getInsts] {
        if {[string match "u_${side}_merge.*" [$inst getName]]} {
            lappend members $inst {*}[input_cone $inst D 3]
        }
    }
    set group [odb::dbGroup_create $region ${side}_merge]
    foreach inst [lsort -unique $members] {
        $region addInst $inst
        $group addInst $inst
    }
    puts "fence: ${side}_merge holds [llength [$group getInsts]] cells"
}

# GLOBAL PLACEMENT
# The top's own cells fill only a fraction of the free rows. A target density
# near the partition's keeps each unit close to its macros and pins instead
# of spreading it over the empty corners.
# The routability model reads the routing layers, so they are set first.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.60

# CORE CLOCK ROOT
# The test mux at the root of the core tree moves to the centroid of its
# sinks (top flops, the register files and the partitions' core_clk pins),
# so that the tree starts where its loads are balanced.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_core_clock_mux.u_mux/Y]] -filter "direction == input"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
}
set centre_x [expr {round($sum_x / $sinks)}]
set centre_y [expr {round($sum_y / $sinks)}]
puts [format "core clock: %d loads on the mux output, centroid at %.1f %.1f um" $sinks [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
foreach inst [$block getInsts] {
    if {[string match {u_core_clock_mux.*} [$inst getName]]} {
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# The fences go once their cells are legal. The later stages then move them
# only locally, and check_placement stops with a range error on a block that
# still holds regions.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

write_db $build_dir/3_1_global_place.odb
report_stage 3_1_global_place

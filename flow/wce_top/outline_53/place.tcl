source flow/wce_top/session.tcl

open_design $build_dir/2_5_scan.odb SS
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MERGE REGISTER FENCES
# The west and east merge registers stand in fences in the merge channel,
# over the flit_data pins of u_link1 and u_link2, with the gates that select
# their inputs. Fenced beside the row ends, as in run route_15, the unmerged
# bus of u_link1 ran west across the first pairs and the merged bus back
# east, which leaves too few tracks at the row ends once no strip stands
# north of the row. Placed freely, each bit settled under its own slice, and
# both partitions' wires for it ran along the merge channel, which
# overflowed.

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

# An exclusive region with its group.
proc fence {name x0 y0 x1 y1 members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst [lsort -unique $members] {
        $region addInst $inst
        $group addInst $inst
    }
    puts "fence: $name holds [llength [$group getInsts]] cells"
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
set fence_gap [expr {round(0.54 * $dbu)}]
set channel_south [expr {[[[$block findInst u_link0] getBBox] yMax] + $fence_gap}]
set channel_north [expr {$row_south - $fence_gap}]
# Centre in um of each fence, and the slices of the west and east merge
# registers that it holds; each slice takes 6.5 um of the channel.
set merge_fences {
    85.0   {0 1} {}
    137.65 {2 3 4 5} {}
    167.5  {6} {0}
    195.0  {} {1 2}
    225.6  {} {3 4 5}
    252.5  {} {6}
}
set index 0
foreach {centre west east} $merge_fences {
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_(west|east)_merge\.merged_data\\\[(\d+)\\\]} [$inst getName] -> side bit]
            && [expr {$bit / 64}] in [set $side]} {
            lappend members $inst {*}[input_cone $inst D 3]
        }
    }
    set width [expr {round(6.5 * ([llength $west] + [llength $east]) * $dbu)}]
    set x0 [expr {round($centre * $dbu) - $width / 2}]
    fence merge_$index $x0 $channel_south [expr {$x0 + $width}] $channel_north $members
    incr index
}

# COALESCER FENCES
# Beside the row ends each flank holds one half of the coalescer's data
# path: the placement, open-beat and output registers of the low or high
# 64 bits of every chunk, with the muxes in front of them. No bit of one half
# feeds the other, and the half's doorbell pins lie above it.
set half_width [expr {round(21.6 * $dbu)}]
foreach {side half x0 x1} [list \
        west 0 [expr {$row_west - $fence_gap - $half_width}] [expr {$row_west - $fence_gap}] \
        east 1 [expr {$row_east + $fence_gap}] [expr {$row_east + $fence_gap + $half_width}]] {
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_coalescer\.(db_data|place_chunks|open_chunks)\\\[(\d+)\\\]} [$inst getName] -> register bit]
            && ($bit % 128) / 64 == $half} {
            lappend members $inst {*}[input_cone $inst D 3]
        }
    }
    fence ${side}_coalescer $x0 $row_south $x1 $row_north $members
}

# GLOBAL PLACEMENT
# The top's own cells fill only a fraction of the free rows. A target density
# near the partition's keeps each unit close to its macros and pins instead
# of spreading it over the empty corners.
# The routability model reads the routing layers, so they are set first.
# The global placer counts the 14 pin-edge blockages (638 um2) as fixed area
# inside every fence, wherever they lie, so a fence smaller than that
# cannot be placed (GPL-0301). They are lifted for global placement and
# made again before the cells are legalized.
set pin_edges {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend pin_edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.60
foreach box $pin_edges {
    odb::dbBlockage_create $block {*}$box
}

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

source flow/wce_top/session.tcl
source $::env(FLOW_COMMON)/pins.tcl

open_design $build_dir/2_3_pdn.odb SS

# Pins are placed after the grid because pdngen draws its M5 straps through
# any pin in their way. The north pins take only tracks that no strap
# covers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SOUTH PINS
# Each module's port lies on its partition's own pin, same layer and shape,
# so the two meet without a top-level wire.
set south 0
foreach module {0 1 2 3} {
    foreach iterm [[$block findInst u_link$module] getITerms] {
        set net [$iterm getNet]
        set box [$iterm getBBox]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [$box yMin] != [$die yMin]} {
            continue
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        foreach bterm [$net getBTerms] {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
            incr south
        }
    }
}

# NORTH PINS
# The doorbell and status pins spread over the macro row. The low halves of
# the four beat chunks lie over the west half, the high halves over the east
# half, as the data slices below them, with the header, status and core_clk
# in the middle.
set low {}
set high {}
for {set chunk 0} {$chunk < 4} {incr chunk} {
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend low "db_data\[[expr {128 * $chunk + $bit}]\]"
        lappend high "db_data\[[expr {128 * $chunk + 64 + $bit}]\]"
    }
}
set middle [concat [bus_bits db_header 64] db_valid db_credit core_clk core_rst_n [bus_bits status 64]]
set north [concat $low $middle $high]

set row_west [$die xMax]
set row_east [$die xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set row_west [expr {min($row_west, [[$inst getBBox] xMin])}]
        set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
    }
}

# Every M5 strap excludes its tracks, whatever its length: the straps end
# 0.5 um short of the north edge, and a filter on straps that reach the edge
# excluded none, so a pin's wire could run over a strap's via stack (design
# review F5).
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m5} {
                lappend straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
set grid [$block findTrackGrid $m5]
lassign [$grid getGridPatternX 0] origin count step
set half_width [expr {[$m5 getWidth] / 2}]
set clearance [$m5 getSpacing]
set free {}
for {set track 0} {$track < $count} {incr track} {
    set x [expr {$origin + $track * $step}]
    if {$x < $row_west || $x > $row_east} {
        continue
    }
    set clear 1
    foreach strap $straps {
        if {$x + $half_width + $clearance > [lindex $strap 0] && $x - $half_width - $clearance < [lindex $strap 1]} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free $x
    }
}
set length [expr {4 * [$m5 getWidth]}]
set last [expr {[llength $free] - 1}]
set index 0
foreach name $north {
    set x [lindex $free [expr {round(double($index) * $last / ([llength $north] - 1))}]]
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin $m5 [expr {$x - $half_width}] [expr {[$die yMax] - $length}] \
        [expr {$x + $half_width}] [$die yMax]
    $pin setPlacementStatus FIRM
    incr index
}
set north_pitch [expr {double([lindex $free end] - [lindex $free 0]) / ([llength $north] - 1) / $dbu}]

# SIDE PINS
# Scan chains of u_link0 and u_link1, the top's chains 16 and 17 and the test
# controls enter from the west, those of u_link2, u_link3 and chains 18 and 19
# from the east, along the merge channel.
set west [list scan_clk scan_en test_mode]
set east {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain < 8 || $chain == 16 || $chain == 17} {
        lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set link_height [expr {double([[[ord::get_db] findMaster wce_link] getHeight]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set m4_track 0.048
foreach {names x} [list $west 0.048 $east [expr {$die_width - 0.048}]] {
    set y [expr {0.012 + ceil(($link_height + 1.08) / $m4_track) * $m4_track}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.096 0.024} -placed_status
        set y [expr {$y + 10 * $m4_track}]
    }
}

puts "pins: $south south, [llength $north] north at [format %.3f $north_pitch] um, [llength $west] west, [llength $east] east"
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] != 1} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: ports without exactly one pin: [lrange $unplaced 0 9]"
}

write_db $build_dir/2_4_pins.odb
report_stage 2_4_pins

source flow/wce_top/session.tcl
source flow/eco/eco_round.tcl

# CLOSING SETUP ECO
# The ECOs route every signal net again, and the routed wires can be slower
# than the global route's guides promised. In the release rebuild
# release_1.1 the paths from u_release_control.rel_ptr_plus1[1] to the
# register files' read enables read +23.0 ps at SS after global routing and
# -11.7 ps after the functional ECO, on a buffer of 53 loads, a buffer over
# a long wire and a chain of three-input gates. Here every logic cell on a
# path under the margin at SS is given its SLVT twin, whose layout has the
# same outline and pins, so no cell moves and no wire changes. Flops, hold
# delay cells, macros and the partitions keep their cells. A cell is swapped
# only where the hold slack through it is above the hold floor, so that hold
# at FF, judged again below, keeps the flow's 5 ps. Shift hold is judged in
# sign-off only: the swapped cells lie on functional paths.
set setup_margin 10.0
set hold_floor 20.0
open_extracted $build_dir/5_5_tie_eco.odb $::env(FLOW_SDC) $build_dir/5_6_setup_eco.spef
source [file dirname [info script]]/phy_hold.tcl

proc slvt_twin {master} {
    if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
        return ""
    }
    return ${stem}SL
}

# A cell lies on a path under the margin when the setup slack at its output
# is under the margin. Pin slacks are read for every cell before the first
# swap of a round.
proc swap_setup_cells {margin floor rounds} {
    set block [ord::get_db_block]
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set twins [dict create]
        foreach cell [get_cells *] {
            set name [get_full_name $cell]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match HB* [$master getName]]} {
                continue
            }
            set twin [slvt_twin [$master getName]]
            if {$twin eq ""} {
                continue
            }
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set setup [get_property $pin slack_max]
                set hold [get_property $pin slack_min]
                if {$setup eq "" || $setup == "INF" || $setup >= $margin} {
                    continue
                }
                if {$hold eq "" || $hold == "INF" || $hold < $floor} {
                    continue
                }
                dict set twins $name $twin
            }
        }
        dict for {name twin} $twins {
            puts "setup ECO: $name becomes $twin"
            replace_cell [get_cells $name] $twin
        }
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts [format "setup ECO: round %d, %d cells swapped, setup %.1f ps at SS" $round [dict size $twins] $setup]
        incr swapped [dict size $twins]
        if {[dict size $twins] == 0 || $setup >= $margin} {
            break
        }
    }
    return $swapped
}

set swapped [swap_setup_cells $setup_margin $hold_floor 4]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "setup ECO: %d cells to SLVT, setup %.1f ps at SS, hold %.1f ps" $swapped $setup $hold]
if {$setup < 0} {
    error "setup ECO: setup still negative"
}
if {$hold < 5.0} {
    error "setup ECO: hold under 5 ps after the swap"
}

check_placement
connect_supplies
write_db $build_dir/5_6_setup_eco.odb
report_stage 5_6_setup_eco

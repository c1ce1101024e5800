# HOLD BY LOAD PIN
# The resizer's hold repair delays a driver's whole net, and refuses where
# the driver also starts a path with little setup slack. In the merge
# registers a scan flop's QN feeds both the next flop's SI and the merge
# logic, so after global routing 226 endpoints missed hold at FF and the
# repair put in nothing (RSZ-0064, run route_10). This procedure puts a delay
# cell in front of each missing load pin alone, where only that pin's own
# paths are slowed, and repeats up to the given number of rounds.
#
# prefix: the name of the new cells and nets; corner: the corner where hold is judged; margin: the hold slack wanted, in
# ps; setup_margin: the setup slack, in ps, that a pin must keep after its
# delay cell (its delay at SS is taken as twice that at FF); refresh: the
# command that brings the parasitics up to date after a round. Returns the
# nets whose pins changed.
proc hold_by_load_pins {prefix corner margin setup_margin rounds refresh} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # Delay of each cell at FF, about, in ps.
    set cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 28 HB4xp67_ASAP7_75t_R 36}
    set changed {}
    set inserted 0
    set skipped {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max [expr {$margin - 0.01}]]
        if {[llength $ends] == 0} {
            break
        }
        # The path ends go stale at the first edit, so names and slacks are
        # read out first.
        set misses {}
        foreach end $ends {
            set pin [get_property $end endpoint]
            if {![get_property $pin is_port]} {
                lappend misses [get_full_name $pin] [get_property $end slack]
            }
        }
        set done 0
        foreach {name slack} $misses {
            if {$name in $skipped} {
                continue
            }
            set pin [get_pins $name]
            set need [expr {$margin - $slack}]
            set master ""
            foreach {cell delay} $cells {
                set master $cell
                if {$delay >= $need} {
                    break
                }
            }
            set setup [get_property $pin slack_max]
            if {$setup eq "" || $setup == "INF"} {
                set setup 1e6
            }
            if {$setup - 2 * [dict get $cells $master] < $setup_margin} {
                lappend skipped $name
                puts [format "hold by load pin: %s left at %.1f ps, setup slack %.1f ps" $name $slack $setup]
                continue
            }
            set net [get_nets -of_objects $pin]
            set db_pin [sta::sta_to_db_pin $pin]
            set box [$db_pin getBBox]
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            set base ${prefix}_$inserted
            insert_buffer -buffer_cell $master -net $net -load_pins $pin -location $location \
                -buffer_name $base -net_name ${base}_net
            lappend changed [get_full_name $net] ${base}_net
            incr inserted
            incr done
        }
        puts "hold by load pin: round $round put in $done delay cells"
        if {$done == 0} {
            break
        }
        uplevel #0 $refresh
    }
    puts "hold by load pin: $inserted delay cells, [llength $skipped] pins left"
    return [lsort -unique $changed]
}

# ECO ON A ROUTED DATABASE
# One round of repairs on a routed database, for the ECO stages of both
# levels: first the script in `repair` (an electrical repair, or nothing),
# then hold_by_load_pins. Every cell that the round neither adds nor resizes
# is locked while the new cells are legalized, so that no routed wire loses
# its pin: with cells unlocked, legalizing moved the neighbours of 78 new
# cells in the partition and left 599 nets broken. The wires of every net on
# a new or resized cell are then destroyed and routed again. The caller sets
# the routing layers. Returns the number of rerouted nets; stops if the
# route leaves a violation.
proc eco_round {repair corner margin setup_margin rounds markers} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    # The resizer's insertion needs the detailed placer's grid.
    detailed_placement
    uplevel #0 $repair
    hold_by_load_pins hold_eco $corner $margin $setup_margin $rounds {}

    # New and resized cells move; every other placed cell is locked.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $changed] > 0} {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
    if {[dict size $nets] > 0} {
        file delete -force $markers
        detailed_route -output_drc $markers -verbose 1
        if {![file exists $markers] || [file size $markers] > 0} {
            error "the ECO route left violations, see $markers"
        }
    }
    return [dict size $nets]
}

# ECO ROUND OF THE TOP
# This eco_round replaces the one in hold_fix.tcl for the top's ECO stage.
# It adds reach_um: with it above 0, the cells within that reach of a new or
# resized cell lose their wires too (DRT-1231 in run route_12). It stands in
# a file of its own so that the partition's ECO stage and the top's global
# route stage, which read hold_fix.tcl, keep their inputs.

# ECO ON A ROUTED DATABASE
# One round of repairs on a routed database, for the ECO stages of both
# levels: first the script in `repair` (an electrical repair, or nothing),
# then hold_by_load_pins. Every cell that the round neither adds nor resizes
# is locked while the new cells are legalized, so that no routed wire loses
# its pin: with cells unlocked, legalizing moved the neighbours of 78 new
# cells in the partition and left 599 nets broken. The wires of every net on
# a new or resized cell are then destroyed and routed again. The caller sets
# the routing layers. Returns the number of rerouted nets; stops if the
# route leaves a violation. reach_um: see below.
proc eco_round {repair corner margin setup_margin rounds markers {reach_um 0}} {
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
    # With reach_um above 0, the cells within that reach of a new or resized
    # cell lose their wires too: at the top the router's pin access stopped
    # on the SE pin of a flop beside a new cell, whose own nets the round had
    # not touched (DRT-1231, run route_12).
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set neighbours {}
    foreach inst [expr {$reach > 0 ? $changed : {}}] {
        set box [$inst getBBox]
        lappend neighbours [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set touched $changed
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set box [$inst getBBox]
        foreach area $neighbours {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend touched $inst
                break
            }
        }
    }
    set nets {}
    foreach inst [lsort -unique $touched] {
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
    puts "eco: [llength $changed] new or resized cells, [llength [lsort -unique $touched]] cells with their neighbours, [dict size $nets] nets routed again"
    if {[dict size $nets] > 0} {
        file delete -force $markers
        detailed_route -output_drc $markers -verbose 1
        if {![file exists $markers] || [file size $markers] > 0} {
            error "the ECO route left violations, see $markers"
        }
    }
    return [dict size $nets]
}

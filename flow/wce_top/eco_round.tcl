# ECO ROUND OF THE TOP
# This eco_round replaces the one in hold_fix.tcl for the top's ECO stages,
# beside the session that they open (open_extracted). It adds the choice of what is routed again (route, below), delay cells
# named by corner, and padding around the new cells. It stands in a file of
# its own so that the partition's ECO stage and the top's global route
# stage, which read hold_fix.tcl, keep their inputs.

# EXTRACTED SESSION
# Opens a routed database with SS and FF, reads an SDC with the tree built,
# extracts the database in a session of its own (extract.tcl) and reads the
# extraction at both corners. The kit has one set of extraction rules, so
# each corner reads the same file.
proc open_extracted {odb sdc spef} {
    open_design $odb {SS FF}
    set ::clock_tree_built 1
    read_sdc $sdc
    exec env ECO_ODB=$odb ECO_SPEF=$spef \
        openroad -exit -no_init -no_splash flow/wce_top/extract.tcl >@ stdout 2>@ stderr
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    report_worst_slack -min
    report_worst_slack -max
}

# ECO ON A ROUTED DATABASE
# One round of repairs on a routed database, for the ECO stages of both
# levels: first the script in `repair` (an electrical repair, or nothing),
# then hold_by_load_pins. Every cell that the round neither adds nor resizes
# is locked while the new cells are legalized, so that no routed wire loses
# its pin: with cells unlocked, legalizing moved the neighbours of 78 new
# cells in the partition and left 599 nets broken. The wires of every net on
# a new or resized cell are then destroyed. The caller sets the routing
# layers. prefix names the delay cells, corners lists the corners where hold
# is judged, in turn. route says what is routed in detail afterwards:
#   none     nothing: the changed nets keep only their new guides, for a
#            later round to route;
#   changed  the changed nets alone; should the router stop on a pin
#            without access point (DRT-1231), every net but the clock
#            tree's is routed again as under signal;
#   signal   every net but the clock tree's, from its guides, after their
#            wires are destroyed; should the router stop on a pin without
#            access point (DRT-1231), the clock tree's wires go too and the
#            whole top is routed again;
#   all      every net, from its guides, after all wires are destroyed.
# Routing only the changed nets stopped twice at the top with DRT-1231 on
# flops whose nets the round had not touched: in pin access in run
# route_12, and in the second pass of the router in run route_13, with the
# wires of every cell within 1 um of a new one destroyed too. The router
# computes access points only for the pins of the nets it is given, and
# then rips up neighbouring nets as it repairs. Routing every net again in
# run route_13 also rerouted the clock tree, and one leaf's input wire went
# from about 25 to 68 ps at FF, which left two flops 13.6 ps short of hold:
# so the tree keeps its wires where the router allows.
# Returns the number of nets routed again; stops if the route leaves a
# violation.
proc eco_round {repair prefix corners margin setup_margin rounds markers route} {
    if {$route ni {none changed signal all}} {
        error "eco_round: route must be none, changed, signal or all, not $route"
    }
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    # The resizer's insertion needs the detailed placer's grid.
    detailed_placement
    uplevel #0 $repair
    foreach corner $corners {
        hold_by_load_pins ${prefix}_$corner $corner $margin $setup_margin $rounds {}
    }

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
    # PADDING
    # Each new or resized cell keeps one free site on either side while it
    # is legalized. Abutted to a routed flop, a new cell took the access
    # points of the flop's SE pin, and the router stopped in pin access
    # (DRT-1231 on u_window.gen_slice[5].u_slice.release_data[23] SE, run
    # route_12), with or without that flop's wires destroyed.
    if {[llength $changed] > 0} {
        foreach inst $changed {
            dpl::set_padding_inst $inst 1 1
        }
        detailed_placement
        foreach inst $changed {
            dpl::set_padding_inst $inst 0 0
        }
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
    # Every other net loses its wires once the guides are up to date.
    if {$route in {signal all}} {
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {$route eq "all" || [$net getSigType] ne "CLOCK"} {
                dict set nets [$net getName] $net
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets without wires, route $route"
    if {$route in {changed signal all} && [dict size $nets] > 0} {
        file delete -force $markers
        if {[catch {detailed_route -output_drc $markers -verbose 1} message]} {
            if {$route ni {changed signal} || ![string match *DRT-1231* $message]} {
                error $message
            }
            # A changed-only route falls back to every signal net, and a
            # signal route to every net.
            puts "eco: the router stopped ($message); routing again with more nets"
            foreach net [$block getNets] {
                if {[$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$route eq "signal" || [$net getSigType] ne "CLOCK"} {
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
            }
            file delete -force $markers
            detailed_route -output_drc $markers -verbose 1
        }
        if {![file exists $markers] || [file size $markers] > 0} {
            error "the ECO route left violations, see $markers"
        }
    }
    return [dict size $nets]
}

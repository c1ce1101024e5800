# HOLD AND ECO ROUNDS OF BOTH LEVELS

# EXTRACTED SESSION
# Opens a routed database with SS and FF, extracts it in a session of its
# own (extract.tcl), reads the extraction at both corners and then the SDC
# with the tree built. The kit has one set of extraction rules, so each
# corner reads the same file. The SDC comes after the parasitics, as in
# sign-off, because at_mean_arrival picks its reference register from the
# clock arrivals at the time the SDC is read: read ahead of the SPEF, it
# picked a scan_clk register 17.3 ps later than sign-off's on the database
# of run route_17, and the shift ECO read the worst shift hold path at
# +17.7 ps where sign-off read +0.4 ps. Read after it, the same session
# read +0.8 ps on that path.
proc open_extracted {odb sdc spef} {
    open_design $odb {SS FF}
    set ::clock_tree_built 1
    exec env ECO_ODB=$odb ECO_SPEF=$spef \
        openroad -exit -no_init -no_splash flow/eco/extract.tcl >@ stdout 2>@ stderr
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    read_sdc $sdc
    report_worst_slack -min
    report_worst_slack -max
}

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
# a new or resized cell are then destroyed. The caller sets the routing
# layers. prefix names the delay cells, corners lists the corners where hold
# is judged, in turn. route says what is routed in detail afterwards:
#   none     nothing: the changed nets keep only their new guides, for a
#            later round to route;
#   changed  the changed nets alone;
#   signal   every net but the clock tree's, from its guides, after their
#            wires are destroyed;
#   all      every net, from its guides, after all wires are destroyed.
# The router computes access points only for the pins of the nets it is
# given. When it then rips up a neighbouring net that it was not given, that
# net's pins have none, and it stops with DRT-1231: on a flop's SE pin in
# pin access in run route_12, and in a later pass in runs route_13 and
# route_15 (u_coalescer.db_header[38] SE, whose scan-enable net no round had
# touched). Such a pin's net then loses its wires too and the route runs
# again. On the top of run route_15 the scan-enable nets so given were laid
# with shorts to wires of nets the router had not been given, so each net in
# a violation with a net of the round is given to the router as well. In a
# trial of the closing ECO on that database, 13 shorts and spacing
# violations between one scan-enable net and its neighbours stayed even once
# all of them were given, so a changed route that has not converged in three
# passes routes every signal net again, and the route stops after eight. The
# earlier fallback, routing every signal net again, rerouted the clock
# tree's neighbours and left 11 spacing violations beside the core clock mux
# (run route_15). Rerouting the clock tree in run route_13 took one leaf's
# input wire from about 25 to 68 ps at FF and left two flops 13.6 ps short
# of hold, so the tree keeps its wires unless the router names one of them.
# Returns the number of nets routed again; stops if a violation on a net of
# the round is left after the last pass.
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
    if {$route eq "none" || [dict size $nets] == 0} {
        return [dict size $nets]
    }
    # The router computes access points only for the pins of the nets it is
    # given, and lays no wire of a net it is not given. A route that stops on
    # a pin without access point (DRT-1231), or leaves a violation between
    # one of its nets and another net, therefore gives that other net to the
    # router too, wires destroyed, and routes again.
    set route_log [file rootname $markers].log
    for {set attempt 1} {1} {incr attempt} {
        if {$attempt > 8} {
            error "eco: the route did not converge in eight passes, see $markers"
        }
        file delete -force $markers $route_log
        set failed [catch {tee -file $route_log [list detailed_route -output_drc $markers -verbose 1]} message]
        set added {}
        if {$failed} {
            if {![string match *DRT-1231* $message]} {
                error $message
            }
            set log [open $route_log]
            set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
            close $log
            foreach {line pin} $pins {
                set split [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
                if {$inst eq "NULL"} {
                    error "eco: no instance for the pin $pin in the router's message"
                }
                set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
                if {$net ne "NULL"} {
                    lappend added $net
                }
            }
        } else {
            if {![file exists $markers]} {
                error "the ECO route wrote no violation report"
            }
            set file [open $markers]
            set report [read $file]
            close $file
            set own 0
            set others 0
            foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
                set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
                set touched 0
                foreach name $names {
                    if {[dict exists $nets $name]} {
                        set touched 1
                    }
                }
                if {!$touched} {
                    incr others
                    continue
                }
                incr own
                foreach name $names {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend added $net
                    }
                }
            }
            if {$own + $others != [regexp -all {violation type} $report]} {
                error "eco: unread lines in $markers"
            }
            if {$own == 0} {
                break
            }
        }
        # A route of the changed nets that has not converged in three passes
        # takes every signal net, as the signal route does.
        if {$route eq "changed" && $attempt >= 3} {
            puts "eco: the changed nets did not route clean in $attempt passes; every signal net is routed again"
            set route signal
            foreach net [$block getNets] {
                if {[$net getSigType] ni {POWER GROUND CLOCK}} {
                    lappend added $net
                }
            }
        }
        set fresh 0
        foreach net $added {
            if {[dict exists $nets [$net getName]]} {
                continue
            }
            dict set nets [$net getName] $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr fresh
        }
        if {$fresh == 0} {
            error "eco: the route stopped or left violations on no net that could be given to it, see $markers"
        }
        puts "eco: pass $attempt gives the router $fresh more nets"
    }
    # The router also reports violations between wires that it did not lay:
    # 38 beside the core clock mux on the routed top of run route_15, between
    # its clock nets and the rails, found before its first pass, which
    # sign-off's DRC and routing checks passed. Those are counted and left.
    puts "eco: $others violations between wires that this round did not route, as before it"
    return [dict size $nets]
}

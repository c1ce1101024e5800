source flow/wce_top/session.tcl
source flow/eco/eco_round.tcl

# CLOSING TIE ECO
# The functional ECO gives every load of a tie net but the nearest a tie
# cell of its own (split_tie_nets in eco.tcl), and the nearest keeps the
# original cell wherever that stands. The closing hold ECO routes every
# signal net again, and in the release rebuild the net from a TIELO at the
# west edge to the D pin of u_coalescer.place_take_flit[0], 245 um away,
# came out at 338 ps at SS against the 320 ps slew limit in sign-off. Here
# every tie cell whose only load is a standard cell more than 10 um away is
# replaced by a tie cell beside that load, and only those nets are routed
# again. A tie net carries a constant, so no timing path changes.
open_design $build_dir/5_4_hold_eco.odb SS
set_routing_layers -signal M2-M7 -clock M4-M7

set reach_um 10.0
proc move_far_ties {reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match TIE* [$master getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        if {[[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            continue
        }
        set load [[lindex $loads 0] getInst]
        lassign [$inst getLocation] tx ty
        lassign [$load getLocation] lx ly
        set distance [expr {double(abs($lx - $tx) + abs($ly - $ty)) / $dbu}]
        if {$distance <= $reach_um} {
            continue
        }
        set name [$inst getName]
        puts [format "tie ECO: %s (%s) stands %.1f um from %s, replaced beside it" \
            $name [$master getName] $distance [$load getName]]
        $output disconnect
        odb::dbInst_destroy $inst
        set tie [odb::dbInst_create $block $master ${name}_near]
        $tie setLocation $lx $ly
        $tie setPlacementStatus PLACED
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        incr moved
    }
    puts "tie ECO: $moved tie cells replaced beside their loads"
    return $moved
}

set repair [list move_far_ties $reach_um]
eco_round $repair tie_eco {} 5 10 2 $build_dir/reports/5_5_tie_eco_drc.rpt changed
check_placement
connect_supplies

write_db $build_dir/5_5_tie_eco.odb

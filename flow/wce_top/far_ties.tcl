# FAR TIE CELLS
# The functional ECO gives every load of a tie net but the nearest a tie
# cell of its own (split_tie_nets in eco.tcl), and the nearest keeps the
# original cell wherever that stands, which can be far from it: a routed tie
# net of 245 um came out at 338 ps at SS against the 320 ps slew limit in
# sign-off. move_far_ties gives every load that stands more than reach_um
# from its tie cell to a tie cell beside it. A tie net carries a constant, so
# no timing path changes. The closing hold ECO calls it before each of its
# routes of every signal net, and the closing tie ECO once more.

# The tie cell of the same kind that stands nearest to a load, within reach,
# other than the given one; "" if there is none.
proc near_tie {master load skip reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$load getLocation] lx ly
    set best ""
    set best_distance $reach_um
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || [$inst getName] eq $skip} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {double(abs($lx - $x) + abs($ly - $y)) / $dbu}]
        if {$distance <= $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# The output pin of a tie cell, or "" if it has none on a net.
proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Where a tie cell of the same kind stands within reach of the load, as the
# functional ECO's split tie cells do beside the loads of their original
# net, that cell takes the load over, and the far tie cell and its net go.
# The near cell is built again in its place under a new name, so that the
# round routes its net, which is then a few um long, and it stays fixed
# there. Otherwise the far tie
# cell is replaced by one beside its load.
proc move_far_ties {reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match TIE* [$master getName]]} {
            continue
        }
        set output [tie_output $inst]
        if {$output eq ""} {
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
        if {$distance > $reach_um} {
            lappend far [list [$inst getName] [lindex $loads 0] $distance]
        }
    }
    set moved 0
    foreach entry $far {
        lassign $entry name input distance
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set load [$input getInst]
        set net [[tie_output $inst] getNet]
        set near [near_tie $master $load $name $reach_um]
        if {$near ne "" && [tie_output $near] ne ""} {
            set near_name [$near getName]
            puts [format "tie ECO: %s (%s) stands %.1f um from %s; %s beside it takes the load over" \
                $name [$master getName] $distance [$load getName] $near_name]
            $input disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set near_net [[tie_output $near] getNet]
            set location [$near getLocation]
            set orient [$near getOrient]
            odb::dbInst_destroy $near
            set tie [odb::dbInst_create $block $master ${near_name}_shared]
            $tie setOrient $orient
            $tie setLocation {*}$location
            # It keeps the old cell's legal place, and the legalizer moves no
            # neighbour for it.
            $tie setPlacementStatus FIRM
            [tie_output_pin $tie] connect $near_net
            $input connect $near_net
        } else {
            puts [format "tie ECO: %s (%s) stands %.1f um from %s, replaced beside it" \
                $name [$master getName] $distance [$load getName]]
            [tie_output $inst] disconnect
            odb::dbInst_destroy $inst
            lassign [$load getLocation] lx ly
            set tie [odb::dbInst_create $block $master ${name}_near]
            $tie setLocation $lx $ly
            $tie setPlacementStatus PLACED
            [tie_output_pin $tie] connect $net
        }
        incr moved
    }
    puts "tie ECO: $moved tie cells replaced or taken over beside their loads"
    return $moved
}

# The output pin of a new tie cell, which has no net yet.
proc tie_output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "tie ECO: [$inst getName] has no output pin"
}

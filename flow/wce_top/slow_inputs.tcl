# SLOW INPUTS
# An ECO route can lay a net longer than the wires that the functional
# ECO's slew repair judged, and the resizer cannot read the extracted wires
# (eco.tcl). slow_inputs lists every standard-cell input, off the clock
# tree, whose slew on the extracted wires is over the threshold at the
# corners loaded; split_slow_inputs gives each such input but a tie cell's
# load a buffer of its own halfway between its driver and itself. The
# closing hold ECO calls both before each of its routes (hold_round.tcl),
# and the closing slew ECO once more after the setup ECO (slew_eco.tcl).

proc slow_inputs {threshold_ps} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew ne "" && $slew > $threshold_ps} {
        lappend pins [list $name $slew]
      }
    }
  }
  return $pins
}

proc split_slow_inputs {pins prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach entry $pins {
    lassign $entry name slew
    set split [string last / $name]
    set load [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set input [$load findITerm [string range $name [expr {$split + 1}] end]]
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "slow inputs: no driving pin on [$net getName] for $name"
    }
    # A tie net carries a constant, and a far tie load goes to a tie cell
    # beside it (far_ties.tcl), which the hold ECO moves ahead of this split
    # in the same round: its slew as read came from the far cell.
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
      puts [format "slow inputs: %s reads %.1f ps on the tie net of %s, left to the tie move" $name $slew [[$driver getInst] getName]]
      continue
    }
    # Pin centres, since a partition's origin lies far from its pins.
    lassign [$driver getAvgXY] found dx dy
    lassign [$input getAvgXY] found lx ly
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    incr count
    puts [format "slow inputs: %s reads %.1f ps, buffer %d at (%.1f, %.1f) from %s" $name $slew $count $x $y [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins [get_pins $name] \
      -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
  }
  return $count
}

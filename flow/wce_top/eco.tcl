source flow/wce_top/session.tcl
source flow/eco/eco_round.tcl

# SLEW AND HOLD ON THE ROUTED WIRES
# The repairs so far judged slew and hold on estimated wires. Here the
# routed wires are extracted, slew is repaired, and any load pin that still
# misses hold at FF gets a delay cell of its own (flow/eco/eco_round.tcl). The shift
# ECO before it left its new cells' nets with guides alone, and here every
# net but the clock tree's is routed again from its guides (flow/eco/eco_round.tcl).
open_extracted $build_dir/5_3_shift_eco.odb $::env(FLOW_SDC) $build_dir/5_3_eco_input.spef
source [file dirname [info script]]/phy_hold.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
# SLEW
# Slew is repaired first. The resizer cannot read the extracted wires: it
# works on its own estimates, and with none made here it takes every wire as
# empty (EST-0027), so it mends overloaded nets and not long wires (in run
# route_13, 131 nets mended and 44 pins left over 320 ps at SS in sign-off,
# up to 589 ps). An estimate from the global route's guides, which read
# 579 ps on that worst pin, stopped the resizer in this session: made after
# the round opened its incremental route, with EST-0005, and made before,
# with EST-0104 at repair_design. The long wires are mended by the last
# slew repair of the global route stage instead. test_mode is held by case
# analysis, and the resizer leaves a constant net alone, so its case is
# lifted while the nets are repaired: its seven loads read 1.5 ns (run
# route_12). The delay cells for hold are freed only after the slew repair.
#
# CLOCK LEAVES
# repair_design leaves clock nets alone. In run route_12 one leaf buffer
# (BUFx8) drove 24 flops spread from the fourth to the sixth register-file
# pair, and its farthest pins read 60.2 ps at TT against 60 ps (69.3 ps at
# SS on the extracted wires). A leaf whose worst pin reads over 62 ps at SS,
# about 54 ps at TT, gets the strongest buffer of the tree's kind in its
# place.
proc slow_leaves {limit_ps} {
  set leaves {}
  foreach driver [get_pins -of_objects [get_cells clkbuf_leaf_*] -filter "direction == output"] {
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > $limit_ps} {
      set cell [get_cells -of_objects $driver]
      puts [format "clock leaves: %s reads %.1f ps, %s becomes BUFx16f" [get_full_name $cell] $worst [get_property $cell ref_name]]
      lappend leaves [get_full_name $cell]
    }
  }
  return $leaves
}
#
# TIE CELLS
# A tie cell's net is constant, so the resizer leaves it alone, but sign-off
# holds it to the slew limit: one TIELO drove six D pins of the coalescer's
# place_take_flit register over a long wire, which read 524 ps at SS (run
# route_13). Every load of a tie net but the nearest gets a tie cell of its
# own beside it; the register files' and partitions' pins keep theirs.
proc split_tie_nets {} {
  set block [ord::get_db_block]
  set split 0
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
    lassign [$inst getLocation] tx ty
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [[$iterm getInst] getLocation] lx ly
        lappend loads [list [expr {abs($lx - $tx) + abs($ly - $ty)}] $iterm]
      }
    }
    foreach entry [lrange [lsort -integer -index 0 $loads] 1 end] {
      set iterm [lindex $entry 1]
      set name [$inst getName]_split_$split
      set tie [odb::dbInst_create $block $master $name]
      lassign [[$iterm getInst] getLocation] lx ly
      $tie setLocation $lx $ly
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $tie_net
      foreach tie_iterm [$tie getITerms] {
        if {[$tie_iterm isOutputSignal]} {
          $tie_iterm connect $tie_net
        }
      }
      incr split
    }
  }
  puts "tie cells: $split loads given a tie cell of their own"
}
# The leaves are chosen before the round, whose edits they then join.
set leaves [slow_leaves 62.0]
set slew_repair {
  foreach leaf $leaves {
    replace_cell [get_cells $leaf] BUFx16f_ASAP7_75t_SL
  }
  split_tie_nets
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports test_mode]
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}
eco_round $slew_repair hold_eco FF 5 10 2 $build_dir/reports/5_3_eco_drc.rpt signal
check_placement
connect_supplies

write_db $build_dir/5_3_eco.odb
report_stage 5_3_eco

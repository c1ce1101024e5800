source flow/wce_top/session.tcl
source flow/eco/eco_round.tcl

# CLOSING SLEW ECO
# The ECO routes after the functional ECO's slew repair can lay a net longer
# than the wires that the repair judged, and the resizer cannot read the
# extracted wires (eco.tcl). In the release rebuild release_1.3 the closing
# hold ECO routed every signal net again, and the scan-enable branch from
# wire6730 past u_link2/scan_en to wire2000, 134 um, came out at 335.4 ps at
# SS against the 320 ps slew limit in sign-off, a wire-bound slew that the
# SLVT twin of its driver only brought to 325.1 ps. Here every standard-cell
# input over the limit less the margin, read on the extracted wires at SS,
# gets a buffer of its own halfway between its driver and itself, and only
# the nets so changed are routed again.
set slew_limit_ps 320.0
set slew_margin_ps 10.0
open_extracted $build_dir/5_6_setup_eco.odb $::env(FLOW_SDC) $build_dir/5_7_slew_eco.spef
source [file dirname [info script]]/phy_hold.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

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

proc split_slow_inputs {pins} {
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
      error "slew ECO: no driving pin on [$net getName] for $name"
    }
    # Pin centres, since a partition's origin lies far from its pins.
    lassign [$driver getAvgXY] found dx dy
    lassign [$input getAvgXY] found lx ly
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    incr count
    puts [format "slew ECO: %s reads %.1f ps, buffer %d at (%.1f, %.1f) from %s" $name $slew $count $x $y [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins [get_pins $name] \
      -location [list $x $y] -buffer_name slew_eco_$count -net_name slew_eco_net_$count
  }
  return $count
}

set slow [slow_inputs [expr {$slew_limit_ps - $slew_margin_ps}]]
puts "slew ECO: [llength $slow] inputs over [expr {$slew_limit_ps - $slew_margin_ps}] ps at SS"
if {[llength $slow] > 0} {
  eco_round [list split_slow_inputs $slow] slew_eco {} 5 10 2 $build_dir/reports/5_7_slew_eco_drc.rpt changed
}
check_placement
connect_supplies

write_db $build_dir/5_7_slew_eco.odb
report_stage 5_7_slew_eco

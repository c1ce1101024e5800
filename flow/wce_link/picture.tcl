source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/3_3_detail_place.odb SS
read_sdc $::env(FLOW_SDC)

# GROUPS
# Module-domain flops, FIFO storage, core-domain flops, the clock switch
# and test muxes, then every other cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_of {}
foreach cell [all_registers -clock phy_full_mux -edge_triggered] {
  dict set group_of [[sta::sta_to_db_inst $cell] getName] module_flops
}
foreach cell [all_registers -clock core_clk -edge_triggered] {
  dict set group_of [[sta::sta_to_db_inst $cell] getName] core_flops
}

proc box_line {group box dbu} {
  return [format "%s %.3f %.3f %.3f %.3f" $group \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set lines [list [box_line die [$block getDieArea] $dbu]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set group taps
  } elseif {[string match {u_clock_switch.*} $name] || [string match {u_*clock_mux.*} $name]} {
    set group clock_switch
  } elseif {[dict exists $group_of $name]} {
    set group [dict get $group_of $name]
    if {$group eq "module_flops" && [string match {u_fifo.*} $name]} {
      set group fifo_storage
    }
  } else {
    set group logic
  }
  lappend lines [box_line $group [$inst getBBox] $dbu]
}

# Logic first, so that flops and the switch are drawn over it.
set colours {logic 9e9e9e taps 1f77b4 module_flops d62728 fifo_storage 2ca02c core_flops ff7f0e clock_switch 9467bd}
set sorted {}
foreach {group colour} $colours {
  lappend sorted "colour $group $colour"
}
lappend sorted [lindex $lines 0]
foreach {group colour} $colours {
  foreach line $lines {
    if {[lindex $line 0] eq $group} {
      lappend sorted $line
    }
  }
}
set file [open $build_dir/reports/placement_boxes.txt w]
puts $file [join $sorted \n]
close $file

source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/2_4_scan.odb SS
read_sdc $::env(FLOW_SDC)

# GLOBAL PLACEMENT
# The target density sits above the 53% that the cells fill here, so that
# related logic stays together, and low enough to leave every bin room for
# the tree and repair buffers.
# The routability model reads the routing layers, so they are set first.
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -routability_driven -density 0.66

# CLOCK ROOTS
# The switch and the test mux move to the centroid of the module-domain
# flops, so that the module tree starts where its sinks are balanced, and
# are built from SLVT cells to keep their share of the 350 ps insertion
# small. The core clock's test mux is treated alike for its 150 ps.
proc place_clock_root {clock patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks [all_registers -clock $clock -edge_triggered]
  set sum_x 0
  set sum_y 0
  foreach cell $sinks {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  puts "$clock: [llength $sinks] sinks, centroid at [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] um"

  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set fast [[ord::get_db] findMaster [regsub {_(L|R|SL)$} [[$inst getMaster] getName] _SL]]
    $inst swapMaster $fast
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
}
place_clock_root phy_full_mux {u_clock_switch.* u_module_clock_mux.*}
place_clock_root core_clk {u_core_clock_mux.*}
detailed_placement

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

connect_supplies
write_db $build_dir/3_1_global_place.odb
report_stage 3_1_global_place

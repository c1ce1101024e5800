source flow/wce_top/session.tcl

open_design $build_dir/3_3_detail_place.odb SS
read_sdc $::env(FLOW_SDC)

# CLOCK WIRES
# Trunks are routed on M5, at 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REGISTER FILE CLOCKS
# The tree builder would put the register files on a macro tree of their
# own, clocked well ahead of the flops that write and read them. Their clock
# pins leave the net while the tree is built, and each is then joined to the
# leaf net of the register tree whose buffer lies nearest to it.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "core clock: [llength $macro_pins] register file clock pins held off the tree"

# CLOCK TREES
# One tree runs from the core clock mux. The partitions' core_clk pins are
# sinks whose insertion the tree builder reads from their views, so that
# their registers are clocked with the top's own.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# REGISTER FILES ON THE REGISTER TREE
# Each register file gets a clock buffer of its own beside its clock pins,
# fed from the net ahead of the nearest level of buffers that drives flops.
# The register file then sees its edge about 20 ps (FF) before the flops
# around it, which it needs because it asks 50 ps of hold on every input.
# Level with the flops, the first trial needed 1,967 hold buffers, 1,814 of
# them in the pair channels. A buffer of its own is needed because each
# clock pin loads 25 fF: hung on the tree's nets directly, the two pins
# slowed the buffers below them by up to 245 ps.
proc leaf_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  return [dict values $drivers]
}

set leaves [leaf_drivers]
puts "core clock: [llength $leaves] leaf buffers drive flops"
set macro_number 0
foreach {rclk_entry wclk_entry} $macro_pins {
  set rclk [lindex $rclk_entry 0]
  set wclk [lindex $wclk_entry 0]
  set box [$rclk getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[$best findITerm A] getNet]
  set parent [[$net getFirstOutput] getInst]
  if {[string match BUF* [[$parent getMaster] getName]]} {
    set net [[$parent findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] clkbuf_regfile_$macro_number]
  set buffered [odb::dbNet_create $block clknet_regfile_$macro_number]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $rclk connect $buffered
  $wclk connect $buffered
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set macro [[$rclk getInst] getName]
  puts [format "core clock: %s fed from %s through clkbuf_regfile_%d" $macro [$net getName] $macro_number]
  incr macro_number
}

detailed_placement
check_placement

connect_supplies
write_db $build_dir/4_1_cts.odb
report_stage 4_1_cts

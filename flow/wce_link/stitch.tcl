source $::env(FLOW_COMMON)/session.tcl
source $::env(FLOW_COMMON)/scan.tcl

open_design $build_dir/3_1_global_place.odb SS
read_sdc $::env(FLOW_SDC)

# CHAINS BY DOMAIN
# In shift every flop runs on scan_clk, but through the module tree or the
# core tree. A chain keeps to one tree, so that no lockup latch is needed:
# chains 0 to 2 take the module domain in three strips from west to east,
# and chain 3 the core domain.
set block [ord::get_db_block]
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}
set module_flops [scan_flops phy_full_mux]
set core_flops [scan_flops core_clk]

set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_total
  }
}
if {[llength $module_flops] + [llength $core_flops] != $scan_total} {
  error "scan: [llength $module_flops] module and [llength $core_flops] core flops, of $scan_total scan flops"
}

set by_x {}
foreach inst $module_flops {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set strip_size [expr {([llength $by_x] + 2) / 3}]
set chains {}
for {set strip 0} {$strip < 3} {incr strip} {
  set members {}
  foreach entry [lrange $by_x [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]] {
    lappend members [lindex $entry 1]
  }
  lappend chains $members
}
lappend chains $core_flops

# TIED OUTPUTS
# The RTL ties scan_out low, and synthesis shares one tie net among all four
# ports. Each port gets a net of its own, so that its chain's output buffer
# drives that port alone. The old net is renamed, because a net that keeps a
# port's name is written out as a second driver of that port.
foreach chain {0 1 2 3} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
    $port connect [odb::dbNet_create $block scan_out_${chain}_net]
  }
  if {[$net getName] eq "scan_out\[$chain\]"} {
    $net rename scan_tie_${chain}
  }
}

# STITCH
# Bands of 5 um keep each link short without long runs back along a row.
set chain 0
foreach members $chains {
  set length [stitch_chain [serpentine $members 5.0] "scan_in\[$chain\]" "scan_out\[$chain\]" scan_chain_$chain BUFx4_ASAP7_75t_L]
  puts "scan: chain $chain has $length flops"
  incr chain
}

# New buffers start at their port and are legalized into the rows.
foreach inst [$block getInsts] {
  if {![string match scan_chain_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      set port [lindex [$net getBTerms] 0]
    }
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
detailed_placement

estimate_parasitics -placement
repair_design

connect_supplies
write_db $build_dir/3_2_stitch.odb
report_stage 3_2_stitch

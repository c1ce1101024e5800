set all_items {outline utilization slvt partitions macros channels keepouts pins chains routing_layers}
set failures 0
set passes 0

proc fail {item figure target} {
  puts "FAIL $item: $figure against $target"
  incr ::failures
}

proc pass {item figure target} {
  puts "PASS $item: $figure against $target"
  incr ::passes
}

proc verdict {ok item figure target} {
  if {$ok} {
    pass $item $figure $target
  } else {
    fail $item $figure $target
  }
}

proc selected {item} {
  return [expr {[llength $::items] == 0 || $item in $::items}]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc first_names {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append shown ", ..."
  }
  return $shown
}

# Standard-cell area with taps and end caps but no fill, and the cell count
# without any physical-only cell, for one block.
proc cell_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [dict create area $area cells $cells slvt $slvt]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|INV|HB)} $master_name]
}

# Scan endpoints reached from a net through buffers and inverters: scan flop
# inputs, scan_out ports and scan_in pins of partitions.
proc scan_reach {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list pin [$inst getName] $pin]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The clock root behind a flop, found by walking back from its clock pin
# through buffers, inverters and clock gates to one of the named roots.
proc clock_root {inst roots} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "no clock net"
    }
    if {[dict exists $::root_of_net $net]} {
      return [dict get $::root_of_net $net]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      set root [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "an undriven net"}]
      break
    }
    set source [$driver getInst]
    set name [$source getName]
    set master [[$source getMaster] getName]
    set root ""
    foreach candidate $roots {
      if {[string match $candidate.* $name]} {
        set root $candidate
      }
    }
    if {$root ne ""} {
      break
    }
    if {[string match ICG* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[is_buffer $master]} {
      set iterm [$source findITerm A]
    } else {
      set root "$name ($master)"
      break
    }
  }
  dict set ::root_of_net [[$inst findITerm CLK] getNet] $root
  return $root
}

# A missing input, an unread value or a crash ends the run as a failure.
if {[catch {

# INPUTS
foreach name {CHECK_ODB CHECK_TARGETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : ""}]
foreach item $items {
  if {$item ni $all_items} {
    error "unknown item $item, known items are $all_items"
  }
}
foreach path [list $::env(CHECK_ODB) $::env(CHECK_TARGETS)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

source $::env(CHECK_TARGETS)
set required {aspect_ratio aspect_tolerance_pct long_side utilization_min_pct slvt_max_pct
  macro_master macro_count macro_name_pattern bank_pin_sides bank_orients keepout_masters keepout_halo_um
  partition_master partition_instances partition_gap_um partition_odb pin_edges lane_buses lane_bits pin_partitions
  pins_over_macro_row chains first_stage_pattern bottom_routing_layer top_routing_layer flow_scripts
  channel_max_um}
foreach name $required {
  if {![info exists $name]} {
    error "$::env(CHECK_TARGETS) does not set $name"
  }
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_ODB)
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: [$block getName] from $::env(CHECK_ODB), targets from $::env(CHECK_TARGETS)"

set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $macro_master} {
    lappend macros $inst
  } elseif {$master_name eq $partition_master} {
    lappend partitions $inst
  }
}

# OUTLINE
if {[selected outline]} {
  if {$aspect_ratio eq ""} {
    pass outline "[um [$die dx]] x [um [$die dy]] um" "no aspect target"
  } else {
    set long [expr {$long_side in {south north} ? [$die dx] : [$die dy]}]
    set short [expr {$long_side in {south north} ? [$die dy] : [$die dx]}]
    set ratio [expr {double($long) / $short}]
    set deviation [expr {100.0 * abs($ratio - $aspect_ratio) / $aspect_ratio}]
    verdict [expr {$deviation <= $aspect_tolerance_pct}] outline \
      "[um [$die dx]] x [um [$die dy]] um, [format %.3f $ratio] with the long side $long_side" \
      "$aspect_ratio within $aspect_tolerance_pct% with the long side $long_side"
  }
}

# UTILIZATION AND SLVT SHARE
if {[selected utilization] || [selected slvt]} {
  set own [cell_figures $block]
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
  }
  set level_area [dict get $own area]
  set level_cells [dict get $own cells]
  set level_slvt [dict get $own slvt]
  set breakdown "own cells [format %.1f $level_area] um2, macros [format %.1f $macro_area] um2"
  if {$partition_master ne ""} {
    if {![file readable $partition_odb]} {
      error "cannot read the partition database $partition_odb"
    }
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $partition_odb
    set inner [cell_figures [[$partition_db getChip] getBlock]]
    set copies [llength $partitions]
    set level_area [expr {$level_area + $copies * [dict get $inner area]}]
    set level_cells [expr {$level_cells + $copies * [dict get $inner cells]}]
    set level_slvt [expr {$level_slvt + $copies * [dict get $inner slvt]}]
    append breakdown ", $copies partitions of [format %.1f [dict get $inner area]] um2"
  }
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

  if {[selected utilization]} {
    set utilization [expr {100.0 * ($level_area + $macro_area) / $core_area}]
    verdict [expr {$utilization >= $utilization_min_pct}] utilization \
      "[format %.2f $utilization]% ($breakdown, core [format %.1f $core_area] um2)" \
      "at least $utilization_min_pct%"
  }
  if {[selected slvt]} {
    set share [expr {$level_cells > 0 ? 100.0 * $level_slvt / $level_cells : 100.0}]
    verdict [expr {$level_cells > 0 && $share <= $slvt_max_pct}] slvt \
      "[format %.2f $share]% ($level_slvt of $level_cells cells)" "at most $slvt_max_pct%"
  }
}

# PARTITIONS
if {[selected partitions]} {
  if {$partition_master eq ""} {
    verdict [expr {[llength $partitions] == 0}] partitions "[llength $partitions] instances" "none"
  } else {
    set problems {}
    set previous ""
    foreach name $partition_instances {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        lappend problems "$name missing"
        set previous ""
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] != [$die yMin]} {
        lappend problems "$name [um [expr {[$box yMin] - [$die yMin]}]] um above the south edge"
      }
      if {$previous ne "" && [$box xMin] - [[$previous getBBox] xMax] != round($partition_gap_um * $dbu)} {
        lappend problems "$name starts [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]] um from [$previous getName]"
      }
      set previous $inst
    }
    if {[llength $partitions] != [llength $partition_instances]} {
      lappend problems "[llength $partitions] instances of $partition_master"
    }
    set figure [expr {[llength $problems] == 0 ? "$partition_instances on the south edge" : [first_names $problems]}]
    verdict [expr {[llength $problems] == 0}] partitions $figure \
      "[llength $partition_instances] on the south edge, west to east, [format %.3f $partition_gap_um] um apart"
  }
}

# MACROS
if {[selected macros]} {
  verdict [expr {[llength $macros] == $macro_count}] "macros count" \
    "[llength $macros] of [expr {$macro_master eq "" ? "no master" : $macro_master}]" $macro_count

  set pair_boxes {}
  set orient_problems {}
  set side_problems {}
  set upright_problems {}
  foreach inst $macros {
    set name [$inst getName]
    if {![regexp $macro_name_pattern $name -> slice bank]} {
      error "macro $name does not match $macro_name_pattern"
    }
    set box [$inst getBBox]
    if {[$box getDY] <= [$box getDX]} {
      lappend upright_problems $name
    }
    if {[$inst getOrient] ne [dict get $bank_orients $bank]} {
      lappend orient_problems "slice $slice bank $bank [$inst getOrient]"
    }

    # Pin side from the placed pins, not from the orientation.
    set sum_x 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [llength [[$iterm getMTerm] getMPins]] == 0} {
        continue
      }
      set pin_box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr count
    }
    set side [expr {$count > 0 && $sum_x / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
    if {$count == 0} {
      set side "no pins"
    }
    if {$side ne [dict get $bank_pin_sides $bank]} {
      lappend side_problems "slice $slice bank $bank pins $side"
    }
    dict set pair_boxes $slice $bank $box
  }
  if {[llength $macros] > 0} {
    verdict [expr {[llength $upright_problems] == 0}] "macros upright" \
      "[expr {[llength $macros] - [llength $upright_problems]}] of [llength $macros] taller than wide" "all upright"
    verdict [expr {[llength $orient_problems] == 0}] "macros orientation" \
      [expr {[llength $orient_problems] == 0 ? "every bank as targeted" : [first_names $orient_problems]}] \
      "bank orientations $bank_orients"
    verdict [expr {[llength $side_problems] == 0}] "macros pin side" \
      [expr {[llength $side_problems] == 0 ? "every bank as targeted" : [first_names $side_problems]}] \
      "bank pin sides $bank_pin_sides"

    set pair_problems {}
    dict for {slice banks} $pair_boxes {
      if {![dict exists $banks 0] || ![dict exists $banks 1]} {
        lappend pair_problems "slice $slice has one bank"
        continue
      }
      set west [dict get $banks 0]
      set east [dict get $banks 1]
      if {[$west xMax] > [$east xMin] || [$west yMin] != [$east yMin]} {
        lappend pair_problems "slice $slice banks do not face one channel"
      }
    }
    verdict [expr {[llength $pair_problems] == 0}] "macros pairs" \
      [expr {[llength $pair_problems] == 0 ? "[dict size $pair_boxes] slices" : [first_names $pair_problems]}] \
      "bank 0 west and bank 1 east of one channel in every slice"
  }
}

# CHANNELS
if {[selected channels]} {
  if {[llength $macros] == 0} {
    pass channels "no macro row" "at most $channel_max_um um"
  } else {
    set row_bottom [$die yMax]
    set by_x {}
    foreach inst $macros {
      set box [$inst getBBox]
      set row_bottom [expr {min($row_bottom, [$box yMin])}]
      lappend by_x [list [$box xMin] [$box xMax] [$inst getName]]
    }
    if {[llength $partitions] > 0} {
      set partition_top [$die yMin]
      foreach inst $partitions {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
      }
      set merge [expr {double($row_bottom - $partition_top) / $dbu}]
      verdict [expr {$merge >= 0 && $merge <= $channel_max_um}] "channels merge" \
        "[format %.3f $merge] um from the partitions to the macro row" "0 to $channel_max_um um"
    }

    set widest 0
    set widest_at ""
    set previous ""
    foreach entry [lsort -integer -index 0 $by_x] {
      if {$previous ne ""} {
        set gap [expr {[lindex $entry 0] - [lindex $previous 1]}]
        if {$gap > $widest || $widest_at eq ""} {
          set widest $gap
          set widest_at "[lindex $previous 2] and [lindex $entry 2]"
        }
      }
      set previous $entry
    }
    verdict [expr {double($widest) / $dbu <= $channel_max_um}] "channels row" \
      "widest gap [um $widest] um, between $widest_at" "at most $channel_max_um um"
  }
}

# KEEP-OUTS
# The halo is kept by cut rows, so no row and no standard cell may reach
# into it.
if {[selected keepouts]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $keepout_masters} {
      lappend held $inst
    }
  }
  if {[llength $held] == 0} {
    verdict [expr {[llength $keepout_masters] == 0}] keepouts "no macro or partition" \
      "halos around [expr {[llength $keepout_masters] ? $keepout_masters : "none"}]"
  } else {
    lassign $keepout_halo_um halo_x halo_y
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    set halos {}
    foreach inst $held {
      set box [$inst getBBox]
      lappend halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
    }

    set row_hits {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      foreach halo $halos {
        lassign $halo x0 y0 x1 y1 owner
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend row_hits "[$row getName] at $owner"
        }
      }
    }
    verdict [expr {[llength $row_hits] == 0}] "keepouts rows" \
      [expr {[llength $row_hits] == 0 ? "no row inside [llength $halos] halos" : "[llength $row_hits] rows inside halos ([first_names $row_hits])"}] \
      "no row within $keepout_halo_um um of $keepout_masters"

    set cell_hits {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach halo $halos {
        lassign $halo x0 y0 x1 y1 owner
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend cell_hits "[$inst getName] at $owner"
        }
      }
    }
    verdict [expr {[llength $cell_hits] == 0}] "keepouts cells" \
      [expr {[llength $cell_hits] == 0 ? "no standard cell inside [llength $halos] halos" : "[llength $cell_hits] cells inside halos ([first_names $cell_hits])"}] \
      "no standard cell within $keepout_halo_um um of $keepout_masters"
  }
}

# PINS
if {[selected pins]} {
  set pin_x {}
  set ungrouped {}
  set unplaced {}
  set grouped [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend unplaced $name
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    set edge inside
    if {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    }
    set groups {}
    foreach {edges patterns} $pin_edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend groups $edges
          break
        }
      }
    }
    if {[llength $groups] != 1} {
      lappend ungrouped $name
      continue
    }
    dict lappend grouped [lindex $groups 0] [list $name $edge]
  }
  verdict [expr {[llength $unplaced] == 0}] "pins placed" \
    [expr {[llength $unplaced] == 0 ? "[dict size $pin_x] ports" : "[llength $unplaced] ports without one placed pin ([first_names $unplaced])"}] \
    "one placed pin a port"
  verdict [expr {[llength $ungrouped] == 0}] "pins grouped" \
    [expr {[llength $ungrouped] == 0 ? "every port" : "[llength $ungrouped] ports in no group or in two ([first_names $ungrouped])"}] \
    "each port in one group"
  foreach {edges patterns} $pin_edges {
    set members [expr {[dict exists $grouped $edges] ? [dict get $grouped $edges] : {}}]
    set astray {}
    foreach member $members {
      lassign $member name edge
      if {$edge ni $edges} {
        lappend astray "$name on $edge"
      }
    }
    verdict [expr {[llength $members] > 0 && [llength $astray] == 0}] "pins [join $edges /]" \
      [expr {[llength $astray] == 0 ? "[llength $members] ports" : "[llength $astray] of [llength $members] ports astray ([first_names $astray])"}] \
      "all on the [join $edges { or }] edge"
  }

  # Lanes of each PHY bus, west to east.
  foreach bus $lane_buses {
    set width 0
    while {[dict exists $pin_x "$bus\[$width\]"]} {
      incr width
    }
    if {$width == 0 || $width % $lane_bits != 0} {
      fail "pins order $bus" "$width placed bits" "lanes of $lane_bits bits"
      continue
    }
    set misordered {}
    set previous_east ""
    for {set lane 0} {$lane < $width / $lane_bits} {incr lane} {
      set xs {}
      for {set bit 0} {$bit < $lane_bits} {incr bit} {
        lappend xs [dict get $pin_x "$bus\[[expr {$lane * $lane_bits + $bit}]\]"]
      }
      set xs [lsort -integer $xs]
      if {$previous_east ne "" && [lindex $xs 0] <= $previous_east} {
        lappend misordered $lane
      }
      set previous_east [lindex $xs end]
    }
    verdict [expr {[llength $misordered] == 0}] "pins order $bus" \
      [expr {[llength $misordered] == 0 ? "[expr {$width / $lane_bits}] lanes in order" : "lanes [first_names $misordered] not east of the lane before"}] \
      "lane 0 to [expr {$width / $lane_bits - 1}] west to east"
  }

  # Module pins over their own partition.
  foreach {prefix instance} $pin_partitions {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      fail "pins over $instance" "no instance $instance" "${prefix}* over $instance"
      continue
    }
    set box [$inst getBBox]
    set outside {}
    set count 0
    dict for {name x} $pin_x {
      if {[string match $prefix* $name]} {
        incr count
        if {$x < [$box xMin] || $x > [$box xMax]} {
          lappend outside $name
        }
      }
    }
    verdict [expr {$count > 0 && [llength $outside] == 0}] "pins over $instance" \
      [expr {[llength $outside] == 0 ? "$count ${prefix}* ports" : "[llength $outside] of $count outside ([first_names $outside])"}] \
      "x from [um [$box xMin]] to [um [$box xMax]] um"
  }

  if {[llength $pins_over_macro_row] > 0} {
    if {[llength $macros] == 0} {
      fail "pins over the macro row" "no macro row" "$pins_over_macro_row over the macro row"
    } else {
      set row_west [$die xMax]
      set row_east [$die xMin]
      foreach inst $macros {
        set row_west [expr {min($row_west, [[$inst getBBox] xMin])}]
        set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
      }
      set outside {}
      set count 0
      dict for {name x} $pin_x {
        foreach pattern $pins_over_macro_row {
          if {[string match $pattern $name]} {
            incr count
            if {$x < $row_west || $x > $row_east} {
              lappend outside $name
            }
            break
          }
        }
      }
      verdict [expr {$count > 0 && [llength $outside] == 0}] "pins over the macro row" \
        [expr {[llength $outside] == 0 ? "$count ports" : "[llength $outside] of $count outside ([first_names $outside])"}] \
        "x from [um $row_west] to [um $row_east] um"
    }
  }
}

# SCAN CHAINS
if {[selected chains]} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      dict set scan_flops $inst ""
    }
  }
  set scan_ports 0
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      incr scan_ports
    }
  }
  verdict [expr {$scan_ports == [dict size $chains]}] "chains count" "$scan_ports scan_in ports" "[dict size $chains] chains"

  set roots {}
  dict for {chain spec} $chains {
    if {[lindex $spec 0] eq "tree"} {
      lappend roots [lindex $spec 1]
    }
  }
  set root_of_net {}

  dict for {chain spec} $chains {
    set item "chains $chain"
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail $item "no connected scan_in\[$chain\] and scan_out\[$chain\]" "a chain between them"
      continue
    }
    set end [list port "scan_out\[$chain\]"]

    if {[lindex $spec 0] eq "partition"} {
      lassign $spec kind instance inner
      set entry [list pin $instance "scan_in\[$inner\]"]
      set reached [scan_reach [$scan_in getNet]]
      set inst [$block findInst $instance]
      set exit_net "NULL"
      if {$inst ne "NULL" && [$inst findITerm "scan_out\[$inner\]"] ne "NULL"} {
        set exit_net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
      set leaves [expr {$exit_net eq "NULL" ? {} : [scan_reach $exit_net]}]
      verdict [expr {$reached eq [list $entry] && $leaves eq [list $end]}] $item \
        "scan_in\[$chain\] reaches [expr {[llength $reached] ? [join [lmap entry $reached {join [lrange $entry 1 end]}] {, }] : "nothing"}], $instance scan_out\[$inner\] reaches [expr {[llength $leaves] ? [join [lmap entry $leaves {join [lrange $entry 1 end]}] {, }] : "nothing"}]" \
        "scan_in\[$chain\] to $instance chain $inner to scan_out\[$chain\]"
      continue
    }

    # Flop by flop from scan_in to scan_out.
    set root [lindex $spec 1]
    set members {}
    set problem ""
    set net [$scan_in getNet]
    while {1} {
      set reached [scan_reach $net]
      if {$reached eq [list $end]} {
        break
      }
      if {[llength $reached] != 1 || [lindex $reached 0 0] ne "flop"} {
        set problem "after [llength $members] flops the chain reaches [expr {[llength $reached] ? [join [lmap entry $reached {expr {[lindex $entry 0] eq "flop" ? [[lindex $entry 1] getName] : [join [lrange $entry 1 end]]}}] {, }] : "nothing"}]"
        break
      }
      set inst [lindex $reached 0 1]
      if {![dict exists $scan_flops $inst]} {
        set problem "[$inst getName] has SI but is not a scan flop"
        break
      }
      if {[dict get $scan_flops $inst] ne ""} {
        set problem "[$inst getName] is already on chain [dict get $scan_flops $inst]"
        break
      }
      dict set scan_flops $inst $chain
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "[$inst getName] drives nothing"
        break
      }
    }
    if {$problem ne ""} {
      fail $item $problem "scan_in\[$chain\] to scan_out\[$chain\]"
      continue
    }

    set foreign {}
    set first_stages {}
    foreach inst $members {
      set found [clock_root $inst $roots]
      if {$found ne $root} {
        lappend foreign "[$inst getName] on $found"
      }
      if {[string match $first_stage_pattern [$inst getName]]} {
        lappend first_stages [$inst getName]
      }
    }
    set last [expr {[llength $members] ? [[lindex $members end] getName] : "no flop"}]
    set problems {}
    if {[llength $members] == 0} {
      lappend problems "no flop"
    }
    if {[llength $foreign] > 0} {
      lappend problems "[llength $foreign] flops off the $root tree ([first_names $foreign])"
    }
    if {[llength $first_stages] > 0} {
      lappend problems "synchronizer first stages [first_names $first_stages]"
    }
    if {[string match $first_stage_pattern $last]} {
      lappend problems "ends on the synchronizer first stage $last"
    }
    verdict [expr {[llength $problems] == 0}] $item \
      "[llength $members] flops[expr {[llength $problems] ? ", [join $problems {, }]" : " on the $root tree, last $last"}]" \
      "scan_in\[$chain\] to scan_out\[$chain\] on the $root tree"
  }

  set unchained {}
  dict for {inst chain} $scan_flops {
    if {$chain eq ""} {
      lappend unchained [$inst getName]
    }
  }
  verdict [expr {[llength $unchained] == 0}] "chains coverage" \
    "[expr {[dict size $scan_flops] - [llength $unchained]}] of [dict size $scan_flops] scan flops on a chain[expr {[llength $unchained] ? " ([first_names $unchained] on none)" : ""}]" \
    "every scan flop on exactly one chain"
}

# ROUTING LAYERS
if {[selected routing_layers]} {
  set bottom [$tech findLayer $bottom_routing_layer]
  set top [$tech findLayer $top_routing_layer]
  if {$bottom eq "NULL" || $top eq "NULL"} {
    error "routing layers $bottom_routing_layer and $top_routing_layer are not both in the technology"
  }
  set bottom_level [$bottom getRoutingLevel]
  set top_level [$top getRoutingLevel]
  set range "$bottom_routing_layer to $top_routing_layer"

  set high_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high_pins "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  verdict [expr {[llength $high_pins] == 0}] "routing_layers pins" \
    [expr {[llength $high_pins] == 0 ? "no pin above $top_routing_layer" : "[llength $high_pins] pins above $top_routing_layer ([first_names $high_pins])"}] \
    "pins on $range"

  # Global placement and routing record the layers that they were given in
  # the database, or every routing layer of the technology when none were.
  set level_names {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      dict set level_names [$layer getRoutingLevel] [$layer getName]
    }
  }
  set low [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  if {$high < 0} {
    pass "routing_layers database" "no routing layer setting recorded" $range
  } else {
    set low_name [expr {[dict exists $level_names $low] ? [dict get $level_names $low] : "level $low"}]
    set high_name [expr {[dict exists $level_names $high] ? [dict get $level_names $high] : "level $high"}]
    verdict [expr {$low >= $bottom_level && $high <= $top_level}] "routing_layers database" \
      "$low_name to $high_name recorded by the last placement or route" $range
  }

  set settings 0
  foreach pattern $flow_scripts {
    foreach path [lsort [glob -nocomplain $pattern]] {
      set file [open $path]
      set text [read $file]
      close $file
      foreach line [split $text \n] {
        if {![regexp {^\s*set_routing_layers\s} $line]} {
          continue
        }
        incr settings
        set layers [regexp -all -inline {\-(?:signal|clock)\s+(\S+)} $line]
        if {[llength $layers] == 0} {
          fail "routing_layers flow" "[file tail $path]: unparsed '[string trim $line]'" $range
        }
        foreach {match span} $layers {
          set ok 1
          foreach name [split $span -] {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL" || [$layer getRoutingLevel] < $bottom_level || [$layer getRoutingLevel] > $top_level} {
              set ok 0
            }
          }
          verdict $ok "routing_layers flow" "[file tail $path]: [string trim $match]" $range
        }
      }
    }
  }
  if {$settings == 0} {
    fail "routing_layers flow" "no set_routing_layers in $flow_scripts, so the tools take every layer" $range
  }
}

puts "check_floorplan: $failures failed, $passes passed"
if {$failures > 0 || $passes == 0} {
  exit 1
}

} message]} {
  puts "FAIL check_floorplan: $message against a complete run"
  exit 1
}

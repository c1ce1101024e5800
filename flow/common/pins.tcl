# Places the named ports in the given order at one pitch along the south or
# north edge, centred on the die, on the tracks of a vertical layer, and
# keeps the clearance (um) from both corners.
proc place_edge_pins {names edge layer_name clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set track [lindex [$grid getGridPatternX 0] 2]

  set width [$layer getWidth]
  set length [expr {4 * $width}]
  set span [expr {[$die dx] - 2 * $clearance * $dbu}]
  set count [llength $names]
  set step [expr {max(2, int($span / max(1, $count - 1) / $track))}]
  set first [expr {[$die xMin] + ([$die dx] - ($count - 1) * $step * $track) / 2}]
  set first [expr {$origin + int(($first - $origin) / $track) * $track}]
  if {$edge eq "south"} {
    set y [expr {[$die yMin] + $length / 2}]
  } else {
    set y [expr {[$die yMax] - $length / 2}]
  }

  set index 0
  foreach name $names {
    set x [expr {$first + $index * $step * $track}]
    place_pin -pin_name $name -layer $layer_name \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]] \
      -placed_status
    incr index
  }
  return [expr {double($step * $track) / $dbu}]
}

# Expands a bus into its bits, lowest first.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Inserts a buffer of the given cell that drives a new net from the port's
# net, and returns the new net.
proc port_buffer {port cell name} {
  set block [ord::get_db_block]
  set source [[$block findBTerm $port] getNet]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  return $net
}

# Swaps every rising-edge flop without a scan input for the scan flop of the
# same size and threshold, with its enable on the given net. Flops whose
# names match a skip pattern keep their master. Returns the swapped count.
proc replace_scan_flops {enable_net skip_patterns} {
  set db [ord::get_db]
  set swapped 0
  set skipped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr skipped
      continue
    }
    # The scan flop has more pins, which swapMaster refuses, so the flop is
    # rebuilt under its own name with the same nets.
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [ord::get_db_block] [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, $skipped kept by name"
  return $swapped
}

# Orders flops into a serpentine through horizontal bands of the given
# height, from north to south.
proc serpentine {insts band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {-int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Removes a cell that drives nothing, and then any cell that fed only it.
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# Links the flops of one chain from a scan input port to a scan output port,
# with a buffer at each end named after the chain. The output port's old
# driver (a tie, or a buffer of one) is removed.
proc stitch_chain {insts scan_in scan_out name buffer_cell} {
  set block [ord::get_db_block]
  set previous [port_buffer $scan_in $buffer_cell ${name}_in_buffer]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set port_net [[$block findBTerm $scan_out] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffer [odb::dbInst_create $block $master ${name}_out_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  return [llength $insts]
}

if {[catch {source [file join [file dirname [info script]] flat_session.tcl]} message]} {
  puts "FAIL clock_trees: $message"
  exit 1
}

# The edge on which a register or macro clock pin captures or launches.
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Arrival of one clock at a pin, midway between the early and the late path,
# so that the 5% derates cancel as in the sign-off clock figures.
proc arrival {pin clock edge} {
  set vertex [lindex [$pin vertices] 0]
  set mark [dict get {rise ^ fall v} $edge]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name found] &&
          $name eq $clock && $found eq $mark} {
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Insertion of one clock at its sinks, less the arrival at the start pin:
# {count minimum maximum earliest_pin latest_pin}.
proc insertion {clock sinks start} {
  set low ""
  set high ""
  set count 0
  foreach pin $sinks {
    set edge [active_edge $pin]
    if {$edge eq ""} {
      error "no active edge at [get_full_name $pin]"
    }
    set time [arrival $pin $clock $edge]
    if {$time eq ""} {
      error "$clock does not reach [get_full_name $pin]"
    }
    set time [expr {$time - $start}]
    incr count
    if {$low eq "" || $time < [lindex $low 0]} {
      set low [list $time [get_full_name $pin]]
    }
    if {$high eq "" || $time > [lindex $high 0]} {
      set high [list $time [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    error "$clock reaches no register"
  }
  return [list $count [lindex $low 0] [lindex $high 0] [lindex $low 1] [lindex $high 1]]
}

set figures [open $::env(FLAT_REPORTS)/figures w]
set failed 0
proc judge {name figures_of insertion_limit skew_limit} {
  lassign $figures_of count low high earliest latest
  set skew [expr {$high - $low}]
  puts $::figures "${name}_sinks=$count"
  puts $::figures "${name}_insertion_ps=[format %.1f $high]"
  puts $::figures "${name}_skew_ps=[format %.1f $skew]"
  puts $::figures "${name}_latest=$latest"
  puts $::figures "${name}_earliest=$earliest"
  set verdict PASS
  if {$high > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr ::failed
  }
  puts "$verdict clock_trees $::mode $::corner $name: insertion [format %.1f $high] ps at $latest, skew [format %.1f $skew] ps over $count sinks against $insertion_limit and $skew_limit ps"
}

# Arrivals at the sinks are read from the timing graph, which must be
# updated for early and late paths first.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# CORE CLOCK
# Every register and macro clock pin of both levels, counted from the top's
# core_clk port. A macro's write clock is no register clock pin for the
# timer, so the macro pins are added by hand.
proc core_clock {} {
  set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
  if {[llength $macros] != 14} {
    error "[llength $macros] register file macros, 14 expected"
  }
  set sinks {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin [get_pins -of_objects $macros -filter "is_clock"] {
    dict set sinks [get_full_name $pin] $pin
  }
  judge core_clk [insertion core_clk [dict values $sinks] 0.0] 595 100
}

# MODULE CLOCKS
# Each copy's clock is counted from the partition's own clock pin, that is
# from the top cell or port that drives it.
proc module_clock {copy} {
  set rate_pin [dict get {full_rate phy_full_clk half_rate phy_half_clk} $::mode]
  set generated [dict get $::generated $copy]
  if {[dict size $generated] != 1} {
    error "u_link$copy has generated clocks {[dict keys $generated]}, one expected"
  }
  lassign $generated clock master
  set inner [get_pins -of_objects [get_nets u_link$copy/$rate_pin] -filter "direction == input"]
  set driver ""
  set pins [[lindex $inner 0] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {([$pin is_leaf] || [$pin is_top_level_port]) && [$pin is_driver]} {
      set driver $pin
    }
  }
  $pins finish
  if {$driver eq ""} {
    error "no driver of u_link$copy/$rate_pin"
  }
  set start [arrival $driver $master rise]
  if {$start eq ""} {
    error "$master does not reach [get_full_name $driver]"
  }
  judge m${copy}_module [insertion $clock [all_registers -clock_pins -clock $clock] $start] 350 80
}

if {[catch {
  core_clock
  foreach copy $copies {
    module_clock $copy
  }
} message]} {
  puts "FAIL clock_trees: $message"
  exit 1
}
close $figures

puts "clock_trees: $mode $corner $failed failed"

source $::env(FLOW_COMMON)/session.tcl
set level $::env(HANDOFF_LEVEL)
if {$level eq "wce_top"} {
  source flow/wce_top/session.tcl
}
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set source_sdc constraints/$level/$mode.sdc
set output $::env(HANDOFF_SDC)
set run "[dict get {wce_link partition wce_top top} $level] run $::env(HANDOFF_RUN)"

# MEASURED FIGURES
# The mode's own constraints are read on the routed database with its
# parasitics, as sign-off reads them, and the mean register arrival of every
# clock that they count port delays from is taken with the same helper.
set ::env(SIGNOFF_ROLE) $role
open_design $build_dir/final.odb $corner
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $source_sdc

set counted {}
foreach file [list $source_sdc constraints/$level/common.tcl] {
  if {$file eq $source_sdc || [string match *common.tcl* [exec cat $source_sdc]]} {
    foreach {match clock} [regexp -all -inline {at_mean_arrival\s+(\S+)\]} [exec cat $file]] {
      dict set counted $clock [format %.1f [mean_clock_arrival $clock]]
    }
  }
}
puts "mean arrivals at $corner: $counted"

# An STA adds a generated clock's latency up to its definition point to that
# clock's port delays itself, so only the arrival beyond it is written.
set before {}
dict for {clock arrival} $counted {
  set object [sta::find_clock $clock]
  if {[$object is_generated]} {
    set pin [lindex [$object sources] 0]
    set latency [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock $corner]
    dict set before $clock [list [sta::get_full_name $pin] [format %.1f [sta::time_sta_ui $latency]]]
  }
}
puts "latency before the definition point: $before"

# The partition's own measurement, where the top's virtual clocks stand for it.
set partition_arrival {}
if {[info exists ::env(HANDOFF_LINK_FIGURES)]} {
  set figures [open $::env(HANDOFF_LINK_FIGURES)]
  foreach line [split [read $figures] \n] {
    if {[regexp {^([^=]+)=(.*)$} $line -> key value]} {
      dict set partition_arrival $key $value
    }
  }
  close $figures
}

# REPLAY
# The constraints are run again in an interpreter of their own, in which
# every SDC command writes itself out with its object queries as given and
# each at_mean_arrival becomes its measured figure. Loops and variables are
# thereby unrolled, and each group keeps the comment that stands above it.
set replay [interp create]
$replay eval [list set ::clock_tree_built 1]
$replay eval [list set ::env(SIGNOFF_ROLE) $role]
$replay eval [list set ::counted $counted]
$replay eval [list set ::before $before]
$replay eval [list set ::corner $corner]
$replay eval [list set ::run $run]
$replay eval [list set ::partition_arrival $partition_arrival]
$replay eval {
  set ::lines {}
  set ::shown {}
  set ::written {}

  proc word {value} {
    if {[regexp {^\[(get_|all_).*\]$} $value] || [string is double -strict $value]} {
      return $value
    }
    if {[regexp {^[-\w./*]+$} $value]} {
      return $value
    }
    return "{$value}"
  }

  # The comments that stand above the caller's line: the head of its
  # paragraph and the block nearest above it, each written once.
  proc comments {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
        break
      }
    }
    if {$level == 0} {
      return
    }
    set file [dict get $frame file]
    set text [lmap line [split [exec cat $file] \n] {string trim $line}]
    set blocks {}
    set index [expr {[dict get $frame line] - 1}]
    while {$index > 0 && [lindex $text [expr {$index - 1}]] ne ""} {
      incr index -1
      if {[string match "#*" [lindex $text $index]] && ![string match "#*" [lindex $text [expr {$index - 1}]]]} {
        lappend blocks $index
      }
    }
    if {$index == 0 || [lindex $text [expr {$index - 1}]] eq ""} {
      if {![dict exists $::shown $file:paragraph:$index]} {
        dict set ::shown $file:paragraph:$index 1
        lappend ::lines ""
      }
    }
    foreach block [lsort -integer -unique [list {*}[lrange $blocks 0 0] {*}[lrange $blocks end end]]] {
      if {[dict exists $::shown $file:$block]} {
        continue
      }
      dict set ::shown $file:$block 1
      while {[string match "#*" [lindex $text $block]]} {
        lappend ::lines [lindex $text $block]
        incr block
      }
    }
  }

  proc line {command arguments} {
    lappend ::lines [join [concat $command [lmap value $arguments {word $value}]] " "]
  }

  proc emit {command arguments} {
    comments
    line $command $arguments
  }

  foreach query {get_ports get_pins get_clocks get_cells get_lib_cells get_nets} {
    proc $query {args} [format {return "\[%s [word [join $args]]\]"} $query]
  }
  foreach query {all_inputs all_outputs all_clocks all_registers} {
    proc $query {args} [format {return "\[%s\]"} $query]
  }
  # Clocks with a source, and those that the constraints propagate.
  set ::sourced_clocks {}
  set ::propagated {}
  proc create_clock {args} {
    if {[string match {\[get_*} [lindex $args end]]} {
      lappend ::sourced_clocks [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    }
    emit create_clock $args
  }
  proc create_generated_clock {args} {
    lappend ::sourced_clocks [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    emit create_generated_clock $args
  }
  proc set_propagated_clock {args} {
    regexp {^\[get_clocks \{?([^\}\]]*)} [lindex $args end] -> patterns
    foreach clock $::sourced_clocks {
      foreach pattern $patterns {
        if {[string match $pattern $clock]} {
          lappend ::propagated $clock
        }
      }
    }
    emit set_propagated_clock $args
  }

  foreach command {set_clock_groups set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell
                   set_load set_max_delay set_min_delay set_false_path set_multicycle_path
                   set_disable_timing set_max_transition set_clock_transition} {
    proc $command {args} "emit $command \$args"
  }

  # The top's virtual clocks carry the partition's mean module-clock arrival.
  proc set_clock_latency {args} {
    set value [lindex $args end-1]
    lappend ::lines ""
    set note "# $value ps at $::corner, the partition's mean register arrival of its module clock,"
    lappend ::lines $note "# as typed in constraints/wce_top/common.tcl from mean_clock_arrival on the routed partition."
    foreach clock {phy_full_mux phy_half_mux} {
      if {[dict exists $::partition_arrival $clock]} {
        set measured [dict get $::partition_arrival $clock]
        lappend ::lines "# This hand-off measured $clock at $measured ps on partition run [dict get $::partition_arrival run]."
        # A typed figure that no longer follows the partition makes every PHY
        # budget at the top count from the wrong edge.
        if {abs($value - $measured) > 1.0} {
          error "hand-off: the top's typed module-clock arrival $value ps at $::corner differs from the partition's measured $clock, $measured ps, by more than 1 ps (constraints/wce_top/common.tcl)"
        }
      }
    }
    line set_clock_latency $args
  }

  # Port delays count from the clock's mean register arrival. An input then
  # arrives that much later, and an output is required that much later.
  proc at_mean_arrival {clock} {
    set arrival [dict get $::counted $clock]
    set ideal [lmap name $::sourced_clocks {expr {$name in $::propagated ? [continue] : $name}}]
    if {[llength $ideal]} {
      lappend ::lines "" "# PROPAGATION" "# The measurement propagates every clock with a source, as the routed trees require."
      line set_propagated_clock [list "\[get_clocks [word $ideal]\]"]
      lappend ::propagated {*}$ideal
    }
    comments
    lappend ::lines "# $clock: mean register arrival $arrival ps at $::corner, measured with mean_clock_arrival on $::run."
    if {[dict exists $::before $clock]} {
      lassign [dict get $::before $clock] pin latency
      set arrival [format %.1f [expr {$arrival - $latency}]]
      lappend ::lines "# Of these, $latency ps lie before the clock's definition point at $pin, which an STA"
      lappend ::lines "# adds to the port delays of a generated clock itself, so $arrival ps are written."
    }
    dict set ::written $clock $arrival
    lappend ::lines "# The input delays that follow add it to their budgets, and the output delays take it from theirs,"
    lappend ::lines "# because the neighbour's register sees the same insertion."
    return [list -clock $clock -mean $clock]
  }

  proc delay {command arguments} {
    set index [lsearch -exact $arguments -mean]
    if {$index >= 0} {
      set clock [lindex $arguments [expr {$index + 1}]]
      set arguments [lreplace $arguments $index [expr {$index + 1}]]
      foreach side {-max -min} {
        set at [lsearch -exact $arguments $side]
        if {$at >= 0} {
          set budget [lindex $arguments [expr {$at + 1}]]
          set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
          set total [format %.1f [expr {$budget + $sign * [dict get $::written $clock]}]]
          set arguments [lreplace $arguments [expr {$at + 1}] [expr {$at + 1}] $total]
        }
      }
    }
    emit $command $arguments
  }
  proc set_input_delay {args} { delay set_input_delay $args }
  proc set_output_delay {args} { delay set_output_delay $args }

  rename source original_source
  proc source {file} {
    if {[file tail $file] eq "sdc.tcl" && [string match /opt/* $file]} {
      return
    }
    uplevel 1 [list original_source $file]
  }
}
$replay eval [list source $source_sdc]
set lines [$replay eval {set ::lines}]
interp delete $replay

# OUTPUT
file mkdir [file dirname $output]
set sdc [open $output w]
puts $sdc "# Written by flow/handoff/write_sdc.tcl from $source_sdc on $run, corner $corner."
puts $sdc "# Times are in ps and loads in fF, the units of the ASAP7 libraries. Measured"
puts $sdc "# clock arrivals stand as figures, so this file differs between corners only in them."
puts -nonewline $sdc [join $lines \n]
puts $sdc ""
close $sdc

if {$level eq "wce_link"} {
  set figures [open [file rootname $output].figures w]
  puts $figures "run=$::env(HANDOFF_RUN)"
  dict for {clock arrival} $counted {
    puts $figures "$clock=$arrival"
  }
  close $figures
}

set constraints $::env(FLAT_CONSTRAINTS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set link_out $::env(FLAT_LINK_OUT)
set top_out $::env(FLAT_TOP_OUT)
set copies {0 1 2 3}

foreach file [list $link_out/layout/final.v $top_out/layout/final.v \
                $link_out/parasitics/$corner.spef $top_out/parasitics/$corner.spef \
                $constraints/wce_top/$mode.sdc $constraints/wce_link/$mode.sdc] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

# LIBRARIES
# The kit's clock gates (ICG*) give the falling CLK to GCLK arc the
# condition ENA + !ENA * SE and the rising one none. Where scan_en is held
# high the timer then drops the rising arc, and no clock passes a gate in
# scan_shift. A run-time copy of each SEQ file without that condition is
# read, so that the gated registers are timed in shift.
proc clock_gate_fix {library} {
  set file [open $library]
  set text [read $file]
  close $file
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "no clock gate condition to remove in $library"
  }
  file mkdir $::env(FLAT_REPORTS)/liberty
  set copy $::env(FLAT_REPORTS)/liberty/[file tail $library]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty [clock_gate_fix $library_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
# The kit has only a typical view of the register file, so every figure that
# times a macro is an estimate at both corners.
read_liberty $library_dir/fakeregfile_128x64.lib

# NETLISTS
read_verilog $link_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design -no_black_boxes wce_top
foreach copy $copies {
  set instance [get_cells -quiet u_link$copy]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "wce_link" || ![get_property $instance is_hierarchical]} {
    error "u_link$copy is not linked to the partition netlist"
  }
}

# PARASITICS
read_spef $top_out/parasitics/$corner.spef
foreach copy $copies {
  read_spef -path u_link$copy $link_out/parasitics/$corner.spef
}

# Every driver with a net must be annotated. The tree builder's dummy loads
# (clkload*) drive no net and are the only drivers left out.
# The PHY nets are the one kind that may be annotated in part. Each PHY port
# lies on its partition's own pin (flow/wce_top/pins.tcl), so the net has no
# wire at the top and only the partition's SPEF covers it: a PHY port
# driving pins inside one partition, or a partition's output driving PHY
# ports alone. Any other partly annotated driver, or a PHY net that reaches
# anything else, is a miss (an open net among them).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unparsed parasitic annotation report"
}
proc phy_port {name} {
  return [expr {[llength [get_ports -quiet $name]] == 1 && [regexp {^m[0-3]_} $name]}]
}
set missing {}
set partly {}
set section ""
set phy_pins 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated} $name]} {
    set section whole
    continue
  } elseif {[regexp {^Found \d+ partially} $name]} {
    set section part
    continue
  } elseif {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "whole"} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] ne "NULL"} {
      lappend missing $name
    }
  } elseif {![string match "  *" $line]} {
    # A driver of a partly annotated net.
    set driver $name
    if {[phy_port $name]} {
      set kind port_in
    } elseif {[regexp {^u_link[0-3]/} $name]} {
      set kind link_out
    } else {
      set kind other
      lappend partly $name
    }
    incr phy_pins [expr {$kind ne "other"}]
  } else {
    # An unannotated load of the driver above.
    if {($kind eq "port_in" && ![regexp {^u_link[0-3]/} $name]) ||
        ($kind eq "link_out" && ![phy_port $name])} {
      lappend partly "$driver to $name"
    }
  }
}
if {[llength $partly] > 0 || [llength $missing] > 0} {
  error "parasitics missing on [llength $missing] driven nets and [llength $partly] partly ([lrange [concat $missing $partly] 0 4])"
}
puts "flat: $unannotated unannotated drivers, none with a net; $phy_pins PHY drivers annotated inside their partition only"

# TOP CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
read_sdc $constraints/wce_top/$mode.sdc

# PARTITION CONSTRAINTS
# Flat, the partition is no longer a view, so each copy needs the part of its
# own mode constraints that lies inside it. Its SDC is evaluated with every
# command bound to a rule below, and a command without a rule stops the run,
# so a new partition constraint cannot be dropped unseen. The translation of
# each copy is written out beside the reports.
namespace eval partition {
  variable copy
  variable clock_map
  variable created
  variable masters
  variable held
  variable boundary
  variable record
}

proc partition::note {text} {
  variable record
  lappend record "# $text"
}

proc partition::apply {command} {
  variable record
  lappend record $command
  uplevel #0 $command
}

# Options of one command: a dict of the named flags and values, and the
# remaining words.
proc partition::options {command words flags valued} {
  set found {}
  set rest {}
  while {[llength $words] > 0} {
    set words [lassign $words word]
    if {$word in $flags} {
      dict set found $word 1
    } elseif {$word in $valued} {
      set words [lassign $words value]
      dict set found $word $value
    } elseif {[string match -* $word] && ![string is double $word]} {
      error "no flat translation for $command $word"
    } else {
      lappend rest $word
    }
  }
  return [list $found $rest]
}

# A partition port mirrors the top port mN_PORT where one exists, and the
# shared top port of the same name otherwise.
proc partition::top_port {port} {
  variable copy
  foreach name [list m${copy}_$port $port] {
    if {[llength [get_ports -quiet $name]] == 1} {
      return $name
    }
  }
  error "no top port for partition port $port"
}

proc partition::clock_name {name} {
  variable clock_map
  if {![dict exists $clock_map $name]} {
    error "partition clock $name has no flat counterpart"
  }
  return [dict get $clock_map $name]
}

# Clocks by their flat names, and inner pins and ports as pins of the copy.
proc partition::objects {kind patterns} {
  variable copy
  if {$kind eq "clocks"} {
    return "\[get_clocks {[lmap name $patterns {clock_name $name}]}\]"
  }
  set names [lmap pattern $patterns {string cat u_link$copy/ $pattern}]
  foreach name $names {
    if {[llength [get_pins -quiet $name]] == 0} {
      error "$name matches nothing"
    }
  }
  return "\[get_pins {$names}\]"
}

proc partition::create_clock {args} {
  lassign [options create_clock $args {} {-name -period -waveform}] found rest
  variable clock_map
  if {[llength $rest] == 0} {
    # A virtual clock, which the asynchronous inputs' delays refer to, is
    # the top's virtual clock of the same name and period.
    set name [dict get $found -name]
    set clocks [get_clocks -quiet $name]
    if {[llength $clocks] != 1 || [llength [get_property $clocks sources]] != 0} {
      error "the top defines no virtual clock $name for the partition's"
    }
    set period [get_property $clocks period]
    if {abs($period - [dict get $found -period]) > 0.01} {
      error "partition virtual clock $name has period [dict get $found -period], the top's $period"
    }
    dict set clock_map $name $name
    note "partition virtual clock $name is the top's, period [format %g $period]"
    return
  }
  lassign [lindex $rest 0] kind ports
  if {$kind ne "ports" || [llength $ports] != 1} {
    error "no flat translation for create_clock on $kind $ports"
  }
  set port [top_port [lindex $ports 0]]
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq $port} {
        set clock [get_name $candidate]
      }
    }
  }
  if {$clock eq ""} {
    error "the top defines no clock on $port for partition clock [dict get $found -name]"
  }
  set period [get_property [get_clocks $clock] period]
  if {abs($period - [dict get $found -period]) > 0.01} {
    error "partition clock [dict get $found -name] has period [dict get $found -period], the top's $clock $period"
  }
  dict set clock_map [dict get $found -name] $clock
  note "partition clock [dict get $found -name] is the top's $clock on $port, period [format %g $period]"
}

proc partition::create_generated_clock {args} {
  variable copy
  variable clock_map
  variable created
  variable masters
  lassign [options create_generated_clock $args {-combinational -invert} {-name -source -master_clock -divide_by -multiply_by}] found rest
  lassign [lindex $rest 0] kind pins
  lassign [dict get $found -source] source_kind source_ports
  if {$kind ne "pins" || $source_kind ne "ports"} {
    error "no flat translation for a generated clock on $kind from $source_kind"
  }
  set name m${copy}_[dict get $found -name]
  set command "create_generated_clock -name $name -source \[get_ports [top_port [lindex $source_ports 0]]\]"
  append command " -master_clock [clock_name [dict get $found -master_clock]]"
  foreach option {-divide_by -multiply_by} {
    if {[dict exists $found $option]} {
      append command " $option [dict get $found $option]"
    }
  }
  foreach flag {-combinational -invert} {
    if {[dict exists $found $flag]} {
      append command " $flag"
    }
  }
  append command " [objects pins $pins]"
  dict set clock_map [dict get $found -name] $name
  lappend created $name
  dict set masters $name [clock_name [dict get $found -master_clock]]
  apply $command
}

proc partition::set_case_analysis {value target} {
  variable held
  lassign $target kind names
  if {$kind eq "pins"} {
    apply "set_case_analysis $value [objects pins $names]"
  } else {
    # Boundary pins are held by the top's own constraints, which is checked
    # once all are read.
    foreach name $names {
      lappend held $name $value
    }
  }
}

proc partition::set_clock_uncertainty {args} {
  variable created
  lassign [options set_clock_uncertainty $args {-setup -hold} {}] found rest
  lassign $rest value target
  lassign $target kind names
  set own [lmap name $names {
    set clock [clock_name $name]
    if {$clock ni $created} continue
    set clock
  }]
  if {[llength $own] > 0} {
    apply "set_clock_uncertainty [dict keys $found] $value \[get_clocks {$own}\]"
  }
  set others {}
  foreach name $names {
    if {[clock_name $name] ni $own} {
      lappend others [clock_name $name]
    }
  }
  if {[llength $others] > 0} {
    note "uncertainty of $others is the top's"
  }
}

proc partition::boundary_delay {direction args} {
  variable boundary
  lassign [options set_${direction}_delay $args {-max -min -add_delay} {-clock -reference_pin}] found rest
  lassign [lindex $rest end] kind ports
  foreach port $ports {
    dict set boundary $direction $port [dict get $found -clock]
  }
}

proc partition::exception {command args} {
  lassign [options $command $args {-setup -hold -ignore_clock_latency} {-from -to -through}] found rest
  set words [list $command {*}[dict keys [dict remove $found -from -to -through]] {*}$rest]
  foreach option {-from -through -to} {
    if {![dict exists $found $option]} {
      continue
    }
    lassign [dict get $found $option] kind names
    if {$kind eq "ports"} {
      # A partition port is no start or end point flat, so the path is
      # named through the copy's pin instead.
      lappend words -through [objects ports $names]
    } else {
      lappend words $option [objects $kind $names]
    }
  }
  apply [join $words]
}

# Reads one partition SDC for one copy. With apply 0 only the boundary delays
# are collected.
proc partition::translate {sdc copy_index {applied 1}} {
  variable copy $copy_index
  variable clock_map {}
  variable created {}
  variable masters {}
  variable held {}
  variable boundary {}
  variable record {}
  set translator [interp create]
  $translator eval {rename unknown {}}
  $translator alias unknown ::partition::unknown
  foreach kind {ports pins clocks} {
    $translator alias get_$kind ::partition::tag $kind
  }
  $translator alias all_inputs ::partition::tag ports *
  $translator alias all_outputs ::partition::tag ports *
  $translator alias at_mean_arrival ::partition::at_mean_arrival
  $translator alias set_input_delay ::partition::boundary_delay input
  $translator alias set_output_delay ::partition::boundary_delay output
  foreach command {source set_timing_derate set_driving_cell set_load} {
    $translator alias $command ::partition::left_to_top $command
  }
  if {$applied} {
    foreach command {create_clock create_generated_clock set_case_analysis set_clock_uncertainty} {
      $translator alias $command ::partition::$command
    }
    foreach command {set_max_delay set_false_path} {
      $translator alias $command ::partition::exception $command
    }
  } else {
    foreach command {create_clock create_generated_clock set_case_analysis set_clock_uncertainty set_max_delay set_false_path} {
      $translator alias $command ::partition::left_to_top $command
    }
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  set code [catch {$translator eval $text} message]
  interp delete $translator
  if {$code} {
    error "$sdc for u_link$copy: $message"
  }
  return $record
}

proc partition::tag {kind args} {
  set patterns [lindex $args end]
  return [list $kind $patterns]
}

proc partition::at_mean_arrival {clock} {
  return [list -clock $clock]
}

proc partition::left_to_top {command args} {
  if {$command eq "source"} {
    # The translator itself answers at_mean_arrival.
    return
  }
  note "$command is the top's"
}

proc partition::unknown {args} {
  error "no flat translation for [lindex $args 0]"
}

# The boundary pins that the partition's SDC held by case analysis must show
# the same constant flat.
proc partition::check_held {copy held} {
  foreach {name value} $held {
    set nets [get_nets -quiet u_link$copy/$name]
    if {[llength $nets] == 0} {
      error "u_link$copy/$name matches no net"
    }
    foreach net $nets {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set found [sta::pin_sim_logic_value $load]
        if {$found ne $value} {
          error "u_link$copy/$name is held at $value by the partition's SDC but [get_full_name $load] is $found flat"
        }
      }
    }
  }
}

file mkdir $::env(FLAT_REPORTS)
set held {}
set generated {}
foreach copy $copies {
  set record [partition::translate $constraints/wce_link/$mode.sdc $copy]
  dict set held $copy $partition::held
  dict set generated $copy $partition::masters
  set file [open $::env(FLAT_REPORTS)/u_link$copy.sdc w]
  puts $file [join $record \n]
  close $file
}

# Clocks that the top leaves ideal, the copies' generated clocks among them.
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}
foreach copy $copies {
  partition::check_held $copy [dict get $held $copy]
}

# NORTH PINS
# The partition pins that its functional SDC times against core_clk face the
# top's merge logic.
partition::translate $constraints/wce_link/full_rate.sdc 0 0
set north_inputs {}
set north_outputs {}
foreach direction {input output} {
  dict for {port clock} [dict get $partition::boundary $direction] {
    if {$clock eq "core_clk"} {
      lappend north_${direction}s $port
    }
  }
}
if {[llength $north_inputs] == 0 || [llength $north_outputs] == 0} {
  error "the partition's full_rate SDC gives no core_clk pins"
}

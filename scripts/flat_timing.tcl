if {[catch {source [file join [file dirname [info script]] flat_session.tcl]} message]} {
  puts "FAIL flat_timing: $message"
  exit 1
}

set reports $::env(FLAT_REPORTS)
set paths $reports/paths.rpt
set figures [open $reports/figures w]
file delete $paths
sta::set_report_path_digits 1

# Worst path of one kind as {slack startpoint endpoint}, with its full report
# appended to the paths file. An empty list when no path is constrained.
proc worst {name min_max args} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    puts $::figures "${name}_ps=none"
    return {}
  }
  set end [lindex $ends 0]
  set slack [format %.1f [get_property $end slack]]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $::figures "${name}_ps=$slack"
  puts $::figures "${name}_path=$start -> $finish"
  set file [open $::paths a]
  puts $file "==== $name: $slack ps"
  close $file
  sta::redirect_file_append_begin $::paths
  sta::report_path_end $end
  sta::redirect_file_end
  return [list $slack $start $finish]
}

# WHOLE CHIP
set results {}
foreach {name min_max} {setup max hold min} {
  set result [worst $name $min_max]
  if {[llength $result] == 0} {
    puts "FAIL flat_timing: no constrained $name path in $mode at $corner"
    exit 1
  }
  dict set results $name [lindex $result 0]
}

# PHY PORTS
# The rx inputs and the sideband outputs are timed against the top's PHY
# virtual clocks, which arrive at the partition's mean module-clock latency.
# Flat, the capturing and launching registers see the real tree.
foreach copy $copies {
  set rx_ports [get_ports "m${copy}_rx_data\[*\] m${copy}_rx_valid"]
  set sideband_ports [get_ports "m${copy}_sideband\[*\]"]
  foreach {name min_max} {setup max hold min} {
    worst m${copy}_rx_$name $min_max -from $rx_ports
    worst m${copy}_sideband_$name $min_max -to $sideband_ports
  }
}

# PARTITIONS AND MERGE LOGIC
set to_top [get_pins [lmap port $north_outputs {string cat u_link*/ $port}]]
set from_top [get_pins [lmap port $north_inputs {string cat u_link*/ $port}]]
foreach {name min_max} {setup max hold min} {
  worst link_to_top_$name $min_max -through $to_top
  worst top_to_link_$name $min_max -through $from_top
}

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set unconstrained 0
set file [open $reports/unconstrained.rpt]
foreach line [split [read $file] \n] {
  regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> unconstrained
}
close $file
puts $figures "unconstrained_endpoints=$unconstrained"
close $figures

puts "flat_timing: $mode $corner setup [dict get $results setup] ps hold [dict get $results hold] ps unconstrained $unconstrained"

# Clock-gating setup and hold of the rate switch's two leg gates on the
# routed partition, at one corner a session, with both legs live
# (constraints/wce_link/switch.sdc). Writes the slack of every check to
# reports/switch_gates_CORNER.figures and the paths to a report beside it,
# and stops where a check is missing or its slack is negative.
source $::env(FLOW_COMMON)/session.tcl

set corner $::env(FLOW_CORNER)
open_design $build_dir/final.odb $corner
set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_sdc constraints/wce_link/switch.sdc

# A bad input from tests/cases, read after the constraints, writes its
# reports under a name of its own.
set name switch_gates_$corner
if {[info exists ::env(SWITCH_BAD)] && $::env(SWITCH_BAD) ne ""} {
  read_sdc $::env(SWITCH_BAD)
  set name switch_gates_bad_$corner
}
set paths $build_dir/reports/$name.rpt
file delete $paths
set figures [open $build_dir/reports/$name.figures w]
set failures {}
foreach {leg clock} {full phy_full half phy_half} {
  set pin [get_pins u_clock_switch.u_${leg}_gate/B]
  if {[llength $pin] != 1} {
    error "$name: no enable pin u_clock_switch.u_${leg}_gate/B"
  }
  foreach {check side} {setup max hold min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set gating {}
      foreach end $ends {
        if {[$end is_gated_clock]} {
          lappend gating $end
        }
      }
      set key ${leg}_gate_${check}_${edge}
      if {[llength $gating] != 1} {
        lappend failures "$key: [llength $gating] clock-gating checks found, expected 1"
        puts $figures "${key}_ps=none"
        continue
      }
      set end [lindex $gating 0]
      set end_clock [get_property [get_property $end endpoint_clock] full_name]
      if {$end_clock ne $clock} {
        lappend failures "$key: checked against $end_clock, expected $clock"
      }
      set slack [format %.1f [get_property $end slack]]
      set start [get_full_name [get_property $end startpoint]]
      puts $figures "${key}_ps=$slack"
      puts $figures "${key}_path=$start -> [get_full_name $pin] ($end_clock)"
      if {$slack < 0} {
        lappend failures "$key: slack $slack ps"
      }
      set file [open $paths a]
      puts $file "==== $key: $slack ps"
      close $file
      sta::redirect_file_append_begin $paths
      sta::report_path_end $end
      sta::redirect_file_end
    }
  }
}
close $figures
puts "$name: [exec cat $build_dir/reports/$name.figures]"
if {[llength $failures]} {
  error "$name: [join $failures {; }]"
}

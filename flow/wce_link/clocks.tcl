source $::env(FLOW_COMMON)/session.tcl

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_STAGE)
open_design $build_dir/$stage.odb $corner
set_wire_rc -clock -layer M5

set ::clock_tree_built 1

# PARASITICS
# Routed stages read the extracted SPEF, earlier ones the router's or the
# placer's estimate. The SPEF is read ahead of the SDC, as in sign-off, so
# that at_mean_arrival picks its reference registers from the extracted
# clock arrivals; estimates need the SDC's clocks first, for the clock wires.
set sdc [file dirname $::env(FLOW_SDC)]/$mode.sdc
set spef $build_dir/final.spef
if {[string match final* $stage] && [file exists $spef]} {
  read_spef $spef
  read_sdc $sdc
} else {
  read_sdc $sdc
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# INSERTION AND SKEW
# Each register's latency is the midpoint of its early and late arrival,
# as sign-off counts it. Clock gates are not sinks.
set name ${stage}_clocks_${mode}_$corner
set report [open $build_dir/reports/$name.figures w]
foreach clock [all_clocks] {
  # The virtual clock of the asynchronous inputs reaches no register.
  if {[get_property $clock is_virtual]} {
    continue
  }
  lassign [::clock_arrival::measure $clock] clock_name pins means
  if {![dict size $pins]} {
    continue
  }
  set latencies {}
  dict for {pin corners} $pins {
    dict for {pin_corner seconds} $corners {
      lappend latencies [sta::time_sta_ui $seconds]
    }
  }
  set latencies [lsort -real $latencies]
  set low [lindex $latencies 0]
  set high [lindex $latencies end]
  puts $report [format "%s sinks=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f skew_ps=%.1f" $clock_name \
    [llength $latencies] $low [mean_clock_arrival $clock_name] $high [expr {$high - $low}]]
}

# CLOCK PIN SLEW
set worst_slew 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "register_clock_slew_ps=%.1f at %s" $worst_slew $worst_pin]

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "setup_slack_ps=%.1f tns_ps=%.1f hold_slack_ps=%.1f" $setup_slack \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold_slack]
close $report
puts "$name: [exec cat $build_dir/reports/$name.figures]"

report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/$name.hold.rpt

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)

# Liberty files of one corner (SS, TT or FF) for every threshold flavour in use.
proc liberty_files {corner} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach flavour $::env(FLOW_VTS) {
    lappend files $dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    lappend files $dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# Reads the libraries of the named corners and a stage database, with the
# platform's wire model and the flow's thread count.
proc open_design {odb corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    foreach file [env_or_empty FLOW_EXTRA_LIBS] {
      read_liberty -corner $corner $file
    }
  }
  read_db $odb
  source $::platform_dir/setRC.tcl
  set_thread_count $::env(FLOW_THREADS)
  set_dont_use $::env(FLOW_DONT_USE)
}

# Connects the supply pins of every cell by the grid's rules, and stops if
# one is still open. Cells that a stage adds or rebuilds have none.
proc connect_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

proc env_or_empty {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Standard-cell area (taps included, no fill) over the core, in percent.
proc utilization_percent {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [expr {100.0 * $cell_area / $core_area}]
}

# Slack, area and counts of a stage, as a report for reading and a line of
# key=value figures for the run table.
proc report_stage {name} {
  set reports $::build_dir/reports
  file mkdir $reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }

  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_wns [expr {min(0.0, $setup_slack)}]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

  set figures [open $reports/$name.figures w]
  puts $figures "wns_ps=[format %.1f $setup_wns]"
  puts $figures "setup_slack_ps=[format %.1f $setup_slack]"
  puts $figures "tns_ps=[format %.1f $setup_tns]"
  puts $figures "hold_ps=[format %.1f $hold_wns]"
  puts $figures "cell_area_um2=[format %.1f $cell_area]"
  puts $figures "cells=$cells"
  puts $figures "utilization_pct=[format %.2f [utilization_percent]]"
  close $figures

  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/$name.hold.rpt
  puts "$name: [exec cat $reports/$name.figures]"
}

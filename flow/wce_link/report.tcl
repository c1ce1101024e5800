source $::env(FLOW_COMMON)/session.tcl

set mode $::env(FLOW_MODE)
open_design $build_dir/3_3_detail_place.odb SS
read_sdc [file dirname $::env(FLOW_SDC)]/$mode.sdc
estimate_parasitics -placement

check_setup -verbose > $build_dir/reports/place_$mode.check.rpt
report_stage place_$mode

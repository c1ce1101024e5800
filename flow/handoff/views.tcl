source $::env(FLOW_COMMON)/session.tcl
set level $::env(HANDOFF_LEVEL)
if {$level eq "wce_top"} {
  source flow/wce_top/session.tcl
}

# One corner a session, because a session with several gives the fast view
# the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
open_design $build_dir/final.odb $corner

set ::clock_tree_built 1
read_sdc constraints/$level/views.sdc
read_spef $build_dir/final.spef

set views $::env(HANDOFF_DIR)/$level
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# ORIGIN
set origin "Written by flow/handoff/views.tcl from final.odb and final.spef of [dict get {wce_link partition wce_top top} $level] run $::env(HANDOFF_RUN)"
proc prepend {file line} {
  set text [exec cat $file]
  set channel [open $file w]
  puts $channel $line
  puts $channel $text
  close $channel
}
prepend $views/${level}_$corner.lib "/* $origin, corner $corner. */"
if {$corner eq "SS"} {
  prepend $views/$level.lef "# $origin."
}

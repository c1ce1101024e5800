source $::env(FLOW_COMMON)/session.tcl

# One corner a session, so that each view keeps its own clock-to-output.
set corner $::env(FLOW_CORNER)
open_design $build_dir/final.odb $corner

# No driving cell on the ports, or write_timing_model folds it into every arc.
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build_dir/final.spef

set views $build_dir/final_views
file mkdir $views
write_timing_model -library_name wce_link_$corner -cell_name wce_link $views/wce_link_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/wce_link.lef
  file copy -force $build_dir/final.v $views/wce_link.v
  file copy -force $build_dir/final.spef $views/wce_link.spef
}

source $::env(FLOW_COMMON)/session.tcl

# One corner a session, so that each view keeps its own clock-to-output.
set corner $::env(FLOW_CORNER)
open_design $build_dir/final.odb $corner

# The views' own constraints keep every clock live, so that one view serves
# every mode of the top, and set no driving cell, which write_timing_model
# would fold into every arc. The trees are built and propagated.
set ::clock_tree_built 1
read_sdc constraints/wce_link/views.sdc
read_spef $build_dir/final.spef

set views $build_dir/final_views
file mkdir $views
write_timing_model -library_name wce_link_$corner -cell_name wce_link $views/wce_link_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/wce_link.lef
  file copy -force $build_dir/final.v $views/wce_link.v
  file copy -force $build_dir/final.spef $views/wce_link.spef
}

source $::env(FLOW_COMMON)/session.tcl

# Only one corner is loaded, because a session with several gives every
# view the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
open_design $build_dir/3_3_detail_place.odb $corner

# The views' own constraints keep every clock live and set no driving cell.
# Clocks are still ideal here, so these arcs leave out the trees.
read_sdc constraints/wce_link/views.sdc
estimate_parasitics -placement

file mkdir $build_dir/views
write_timing_model -library_name wce_link_$corner -cell_name wce_link $build_dir/views/wce_link_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/wce_link.lef
}

source $::env(FLOW_COMMON)/session.tcl

# Only one corner is loaded, because a session with several gives every
# view the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
open_design $build_dir/3_3_detail_place.odb $corner

# The driving cell on the clock ports would be folded into every arc.
set ::abstract_view 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

file mkdir $build_dir/views
write_timing_model -library_name wce_link_$corner -cell_name wce_link $build_dir/views/wce_link_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/wce_link.lef
}

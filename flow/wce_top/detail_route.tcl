source flow/wce_top/session.tcl

open_design $build_dir/5_1_global_route.odb SS

# DETAILED ROUTE
# The same layers as the global route. Clock nets keep the non-default rule
# that the tree builder gave their roots.
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build_dir/reports
set markers $build_dir/reports/5_2_detail_route_drc.rpt
file delete -force $markers
detailed_route \
  -output_drc $markers \
  -output_maze $build_dir/reports/5_2_detail_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# The router writes one marker for each violation that it could not mend,
# so any text in the marker file stops the flow here.
if {![file exists $markers] || [file size $markers] > 0} {
  error "detailed route left violations, see $markers"
}

write_db $build_dir/5_2_detail_route.odb

source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/4_3_scan_repair.odb {SS FF}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ROUTING LAYERS
# M1 holds only the cells' pins and M6 carries the supply pins, so signal
# routing stops at M6 and the top's M7 straps pass over the partition.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
file mkdir $build_dir/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -max_utilization 70
repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
connect_supplies
write_db $build_dir/5_1_global_route.odb
report_stage 5_1_global_route

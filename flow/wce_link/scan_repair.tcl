source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/4_2_cts_repair.odb {SS FF}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1

# GATES LIVE IN SHIFT
# The clock gates take scan_en as their test enable, and OpenSTA passes no
# edge through a gate whose enable is held at 1, which would leave the FIFO
# entries and the flit_data registers untimed here and move the mean
# arrival that the port budgets count from. The session reads a copy of the
# shift constraints that holds the scan flops' own enables instead of the
# port, so the gates stay live from the first line.
set shift_sdc [file dirname $::env(FLOW_SDC)]/scan_shift.sdc
set held {set_case_analysis 1 [get_ports scan_en]}
set live {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]}
set text [exec cat $shift_sdc]
if {[string first $held $text] < 0} {
  error "$shift_sdc no longer holds scan_en by case analysis"
}
set live_sdc $build_dir/scan_shift_gates_live.sdc
set file [open $live_sdc w]
puts $file [string map [list $held $live] $text]
close $file
read_sdc $live_sdc
estimate_parasitics -placement

# SHIFT HOLD
# In shift the tester drives every input at the mean arrival of scan_clk,
# with no minimum delay, while the input registers, the first flop of each
# chain and the reset synchronizers sit early on their trees. Their port
# paths get hold buffers here, which the functional modes do not need,
# because those inputs are 40 ps late, held or asynchronous there.
# The PHY inputs come straight from the top's ports beside the partition,
# where the tester drives them at the mean arrival of scan_clk over the top's
# own registers. This partition's registers came out about 36 ps (FF) after
# that mean in place (run route_9), so the repair here holds the PHY inputs
# 50 ps early. Their delay cells then stand beside the pins inside the
# partition rather than 60 um away in the top's merge channel.
set_input_delay {*}[at_mean_arrival scan_clk] -min -50 [get_ports {rx_data[*] rx_valid phy_rst_n rate_half}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 40 -max_utilization 70
detailed_placement
check_placement

connect_supplies
write_db $build_dir/4_3_scan_repair.odb
report_stage 4_3_scan_repair

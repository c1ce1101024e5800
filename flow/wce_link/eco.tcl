source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/5_2_detail_route.odb {SS FF}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1

# SHIFT HOLD ON THE ROUTED WIRES
# The shift repair after the tree judged hold on estimated wires with an
# 8 ps margin. Extracted, one scan input still missed hold by 11.7 ps at FF
# in sign-off (scan_in[2] to a gated FIFO entry, run route_6). Here the routed
# wires are extracted, the shift constraints are read as in the shift repair
# (the clock gates live, the PHY inputs held 50 ps early), and each load pin
# that misses gets a delay cell of its own (flow/eco/eco_round.tcl). Only scan inputs
# are touched: a data input's delay would also slow its functional paths,
# which this session does not time.
exec env ECO_ODB=$build_dir/5_2_detail_route.odb ECO_SPEF=$build_dir/5_3_eco_input.spef \
    openroad -exit -no_init -no_splash flow/eco/extract.tcl >@ stdout 2>@ stderr
read_spef $build_dir/5_3_eco_input.spef

# The shift repair wrote the copy of the shift constraints in which the
# clock gates stay live; it is read again here.
set live_sdc $build_dir/scan_shift_gates_live.sdc
if {![file exists $live_sdc]} {
  error "$live_sdc is missing: the shift repair stage writes it"
}
read_sdc $live_sdc
set_input_delay {*}[at_mean_arrival scan_clk] -min -50 [get_ports {rx_data[*] rx_valid phy_rst_n rate_half}]
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name != SI"]
report_worst_slack -min

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
source flow/eco/eco_round.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
eco_round {} hold_eco FF 8 10 2 $build_dir/reports/5_3_eco_drc.rpt changed
check_placement
connect_supplies

write_db $build_dir/5_3_eco.odb
report_stage 5_3_eco

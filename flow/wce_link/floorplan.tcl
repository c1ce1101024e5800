source $::env(FLOW_COMMON)/session.tcl
source $::env(FLOW_COMMON)/pins.tcl

open_design $build_dir/1_synth.odb SS
read_sdc $::env(FLOW_SDC)

# OUTLINE
# 3:2 with the long side on the PHY, sized for 58% after the tree and
# repair. The sizes are whole sites and an even number of rows, so that the
# four copies abut on the top's rows and the followpin rails start and end
# on one net.
set site_width 0.054
set row_height 0.27
set die_width [expr {1668 * $site_width}]
set die_height [expr {224 * $row_height}]
set core_margin [expr {2 * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SYNTHESIS BUFFERS
# ABC's buffers are sized for a wire load it guessed, so they go before
# placement and repair_design puts back what the layout needs.
remove_buffers

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The word clocks reach the switch's leg gate and its enable flops, so each
# pin gets one buffer of its own before it fans out.
foreach port {phy_full_clk phy_half_clk} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port] -buffer_name ${port}_buffer
}

# SOUTH PINS
# PHY lane order from west to east, each lane's byte beside its sideband
# bit, with the word clocks and the link controls between lanes 7 and 8.
set south {}
for {set lane 0} {$lane < 16} {incr lane} {
  if {$lane == 8} {
    lappend south rx_valid phy_rst_n phy_full_clk phy_half_clk rate_half
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend south "rx_data\[[expr {8 * $lane + $bit}]\]"
  }
  lappend south "sideband\[$lane\]"
}
set south_pitch [place_edge_pins $south south M5 2.0]

# NORTH PINS
# flit_data runs west to east in bit order with the FIFO head, read and
# status pins and core_clk in the middle. Scan enters at the west end and
# leaves at the east end.
set middle [concat core_clk core_rst_n flit_read head_valid [bus_bits head_seq 12] [bus_bits rel_ptr 12] \
  rate_is_half link_up [bus_bits crc_errors 16] [bus_bits refusals 16] [bus_bits window_errors 16]]
set data [bus_bits flit_data 448]
set north [concat [bus_bits scan_in 4] scan_en test_mode scan_clk \
  [lrange $data 0 223] $middle [lrange $data 224 end] [bus_bits scan_out 4]]
set north_pitch [place_edge_pins $north north M5 2.0]
puts "pins: [llength $south] south at $south_pitch um, [llength $north] north at $north_pitch um"

set placed_ports [llength [concat $south $north]]
set all_ports [llength [get_ports *]]
if {$placed_ports != $all_ports} {
  error "pin plan names $placed_ports of $all_ports ports"
}

write_db $build_dir/2_1_floorplan.odb
report_stage 2_1_floorplan

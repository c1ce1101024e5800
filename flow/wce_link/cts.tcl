source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/3_3_detail_place.odb SS
read_sdc $::env(FLOW_SDC)

# CLOCK WIRES
# The platform models clock wires at 51 ohm/um, while the trunks are
# routed on M5 at 19, so the tree is built against M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SCAN ENABLE
# scan_en is held by case analysis in every mode, and repair_design leaves a
# constant net alone, so the enable of all 4,700 scan flops and the clock
# gates stayed on one BUFx4. The case is lifted while the net is buffered.
# Buffered for slew alone, one BUFx24 drove 79 SE pins, which read 142 ps at
# global route and 335 ps extracted at FF, over the 320 ps limit (run
# route_4). A fanout limit of 40 split such branches, but the repair then
# hung 40 SE pins on each BUFx2, which read up to 343 ps extracted at SS
# (run route_5). With 20 a branch, a BUFx2 drives half that load.
unset_case_analysis [get_ports scan_en]
set_max_fanout 20 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# CLOCK TREES
# One tree runs from each test mux output, and the gated FIFO entries and
# flit_data registers get their own below the gates. SLVT buffers keep the
# module tree inside its 350 ps and the core tree near its 150 ps. Leaf
# clusters of 24 flops within 20 um keep the clock-pin slew well under
# 60 ps at TT with far fewer buffers than the stock clustering.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

detailed_placement
check_placement

connect_supplies
write_db $build_dir/4_1_cts.odb
report_stage 4_1_cts

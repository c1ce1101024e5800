source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/2_1_floorplan.odb SS

# TAPS
# Every row end gets a tap as its end cap, so the short rows of the pair
# channels reach a tap too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0.054 -halo_width_y 0.54

write_db $build_dir/2_2_taps.odb
report_stage 2_2_taps

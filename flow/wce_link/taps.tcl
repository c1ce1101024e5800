source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/2_1_floorplan.odb SS
read_sdc $::env(FLOW_SDC)

# WELL TAPS
# Sign-off wants every cell within 30 um of a tap along both of its wells.
# At a distance of 20 the taps stand 20 um apart in even rows and 40 um in
# odd ones, so along a well (two rows) they are at most 20 um apart and no
# cell is more than 10 um from one, which leaves the legalizer room.
tapcell -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db $build_dir/2_2_taps.odb
report_stage 2_2_taps

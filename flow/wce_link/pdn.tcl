source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/2_2_taps.odb SS
read_sdc $::env(FLOW_SDC)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows, M5 straps run north to south and M6
# straps west to east. The M6 straps are the partition's supply pins, which
# the top's M7 straps cross. Most of the drop is in the rails and in the
# single-cut via stacks from M2 to M5, so the M5 pitch sets it. At 2.7 um
# the worst drop in the CRC logic was half of the 0.5% that the partition
# is allowed, against 0.56% at 5.4 um. Each grid starts half a pitch in from
# the core edge, so that no rail ends more than one pitch from a strap.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

write_db $build_dir/2_3_pdn.odb
report_stage 2_3_pdn

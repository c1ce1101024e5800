source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/2_2_taps.odb SS

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps as in the partition, and M7 straps,
# which are the supply pins of the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand at least 1.4 um from every register file's pin edge,
# so that their via stacks down to the rails stay clear of the pins' M4
# escapes. At an offset of 0.3 um one pair stood 0.13 um in front of the
# pins of the east register file.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.32
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6 to M7 via array puts cuts 34 nm apart, under the 45 nm that
# the DRC deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# REGISTER FILES
# Their supply pins are M4 bars across the macro, joined by the M5 straps that
# run over it.
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {0.054 0.54 0.054 0.54}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# PARTITIONS
# The partition's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name partitions -macro -cells wce_link -voltage_domains CORE -halo {0 0 0 0}
# Same cut pitch as in the core grid, for the same spacing rule.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_3_pdn.odb
report_stage 2_3_pdn

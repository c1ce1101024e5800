source $::env(FLOW_COMMON)/session.tcl
source $::env(FLOW_COMMON)/scan.tcl

open_design $build_dir/2_3_pdn.odb SS
read_sdc $::env(FLOW_SDC)

# SCAN FLOPS
# The first stage of each synchronizer stays a plain flop, so that it feeds
# only its second stage and no chain starts or ends on it. The switch's
# enable flops run on the word clocks, not on a tree that scan_clk reaches,
# and are falling-edge flops that the swap leaves alone.
set enable_net [port_buffer scan_en BUFx4_ASAP7_75t_L scan_enable_buffer]
set swapped [replace_scan_flops $enable_net {*.stage1*}]

connect_supplies
write_db $build_dir/2_4_scan.odb
report_stage 2_4_scan

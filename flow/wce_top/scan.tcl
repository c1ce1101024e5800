source flow/wce_top/session.tcl
source $::env(FLOW_COMMON)/scan.tcl

open_design $build_dir/2_4_pins.odb SS

# SCAN FLOPS
# Every rising-edge flop of the top becomes a scan flop with its enable on a
# buffered copy of scan_en. The first stage of a synchronizer stays plain, so
# that it feeds only its second stage and no chain ends on it. The reset
# synchronizer's flops have an asynchronous clear and no scan twin.
set enable_net [port_buffer scan_en BUFx4_ASAP7_75t_L scan_enable_buffer]
set swapped [replace_scan_flops $enable_net {*.stage1*}]
if {$swapped == 0} {
    error "scan: no flop was swapped"
}

write_db $build_dir/2_5_scan.odb
report_stage 2_5_scan

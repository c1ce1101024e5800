source flow/wce_top/session.tcl
source flow/eco/eco_round.tcl

# SHIFT HOLD ON THE ROUTED WIRES
# The shift repair after the tree judged hold on placement estimates. On the
# routed wires of run route_12, the paths from the partitions' outputs into
# the top's merge and boundary registers lost 37 ps of hold at FF against
# those estimates (+8.5 to -28.6 ps, 564 endpoints in sign-off), the paths
# from the top into the partitions' scan inputs lost 14 ps (+11.5 to
# -3.0 ps), and one scan input port at SS lost 17 ps. The estimate from the
# global route's guides read the top's clock tree 70 ps slower than the
# extracted wires, so neither estimate serves: the repair is made here, on
# the extracted wires, in its own stage ahead of the functional ECO.
open_extracted $build_dir/5_2_detail_route.odb constraints/wce_top/scan_shift.sdc $build_dir/5_3_shift_input.spef

set_routing_layers -signal M2-M7 -clock M4-M7

# PARTITION SCAN CLOCK
# The partitions' scan_clk pins take the scan clock through a chain of
# buffers each (scan_clock.tcl), so the paths in both directions across a
# partition's edge follow that chain: a later edge there gives the paths out
# of the partition more hold and those into it less. Where the paths out of
# a partition miss the margin at FF, its chain gets BUFx2 cells (about 8 ps
# each at FF and 17 at SS) until they meet it, as far as the paths into the
# partition allow at both corners. The partitions' scan inputs are left out
# of that allowance: they are test paths alone, and a delay cell in front of
# one slows no functional path. The PHY inputs count: in run route_13,
# measured with them out, five buffers on u_link0's chain left
# m0_rx_data[20] 5.5 ps short of hold at SS, and no cell may stand on a PHY
# net (phy_hold.tcl, which is read only once the chains are set). What the
# chains leave gets delay cells by load pin in eco_round.

set chain_margin 10.0
set chain_step {FF 8.0 SS 17.0}
proc worst_min_slack {corner args} {
    set paths [find_timing_paths -path_delay min -corner $corner {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 1e6
    }
    return [expr {[get_property [lindex $paths 0] slack]}]
}
set chain_tuning {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach module {0 1 2 3} {
        set inst [get_cells u_link$module]
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        set inputs {}
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {![string match *scan_in* [get_full_name $pin]]} {
                lappend inputs $pin
            }
        }
        set out_ff [worst_min_slack FF -through $outputs]
        set in_ff [worst_min_slack FF -to $inputs]
        set in_ss [worst_min_slack SS -to $inputs]
        set stages 0
        if {$out_ff < $chain_margin} {
            set need [expr {$chain_margin - $out_ff}]
            set room [expr {min($in_ff - $chain_margin, ($in_ss - $chain_margin) * [dict get $chain_step FF] / [dict get $chain_step SS])}]
            set step [dict get $chain_step FF]
            set stages [expr {max(0, min(int(ceil($need / $step)), int(floor($room / $step))))}]
        }
        puts [format "shift eco: u_link%d out %.1f ps, in %.1f ps (FF) %.1f ps (SS), %d chain buffers added" \
            $module $out_ff $in_ff $in_ss $stages]
        set box [[[$block findInst u_link$module] findITerm scan_clk] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([$box yMax]) / $dbu + 0.5}]]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set net [get_nets -of_objects [get_pins u_link$module/scan_clk]]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net $net -load_pins [get_pins u_link$module/scan_clk] \
                -location $location -buffer_name scan_delay_eco_${module}_$stage -net_name scan_delay_eco_${module}_${stage}_net
        }
        if {$stages > 0} {
            puts [format "shift eco: u_link%d out now %.1f ps at FF" $module [worst_min_slack FF -through $outputs]]
        }
    }
    source flow/wce_top/phy_hold.tcl
}
# The new cells' nets are routed in detail by the functional ECO stage,
# which routes every net again (flow/eco/eco_round.tcl), so this stage routes none.
eco_round $chain_tuning shift_hold {FF SS} 8 10 2 $build_dir/reports/5_3_shift_eco_drc.rpt none
report_worst_slack -min
check_placement
connect_supplies

write_db $build_dir/5_3_shift_eco.odb
report_stage 5_3_shift_eco

# PHY PINS OUT OF THE TOP'S HOLD REPAIR
# The PHY ports (mN_) lie on the partitions' own pins, so any cell that a
# repair puts on such a net stands north of the partition and the net runs
# 60 um over the partition and back. In shift, the delay cells of about 540
# PHY inputs so filled the partitions' footprint that global routing ended
# with 729 overflows (route_7 trials); in function, a session with SS and FF
# loaded gives the PHY virtual clocks one corner's latency at both, and the
# repair put cells on the sideband outputs, which left 7,619 overflows
# (run route_12). Sign-off times these paths one corner at a time, and their
# delay belongs inside the partition, beside its pins.
set phy_ports [get_ports {m*_rx_data[*] m*_rx_valid m*_phy_rst_n m*_rate_half m*_sideband[*]}]
if {[llength $phy_ports] != 4 * 147} {
    error "phy_hold: found [llength $phy_ports] PHY data ports, expected [expr {4 * 147}]"
}
set_false_path -hold -from $phy_ports
set_false_path -hold -to $phy_ports

source flow/wce_top/session.tcl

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
# M5 STRAPS
# No M5 strap may stand over a register file's pin-edge blockage (made with
# the taps), where its via stacks down to the rails would cross the pins' M4
# escapes: at an offset of 0.3 um one pair stood 0.13 um in front of the pins
# of the east register file (run route_7). The strap pitch is a fifth of the
# pair pitch, so every pair of register files sees the straps in the same
# places, and the offset is the one that keeps the straps farthest from the
# blockages.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank0_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
        lappend bank0_x [[$inst getBBox] xMin]
    }
}
set bank0_x [lsort -integer $bank0_x]
set strap_pitch [expr {round(([lindex $bank0_x 1] - [lindex $bank0_x 0]) / 5.0) / double($dbu)}]
set strap_span 0.312                ;# two straps of 0.12 um, 0.072 um apart
set zones {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend zones [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
if {[llength $zones] != 14} {
    error "power grid: found [llength $zones] pin-edge blockages, expected 14"
}
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set die_x [expr {double([[$block getDieArea] xMax]) / $dbu}]
set best_clearance -1.0
for {set step 0} {$step * 0.048 < $strap_pitch} {incr step} {
    set offset [expr {$step * 0.048}]
    set clearance 1e9
    for {set x [expr {$core_x + $offset}]} {$x < $die_x} {set x [expr {$x + $strap_pitch}]} {
        foreach zone $zones {
            lassign $zone z0 z1
            set gap [expr {max($z0 - ($x + $strap_span), $x - $z1)}]
            set clearance [expr {min($clearance, $gap)}]
        }
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set strap_offset $offset
    }
}
if {$best_clearance < 0.2} {
    error "power grid: no M5 strap offset keeps 0.2 um from the pin-edge blockages"
}
puts [format "power grid: M5 straps every %.3f um from offset %.3f um, %.3f um from the nearest blockage" \
    $strap_pitch $strap_offset $best_clearance]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 straps are the top's supply pins. At a pitch of 10.8 um the static
# drop reached 1.54% (VSS) and 1.51% (VDD) at the middle register file
# against 1.5% (run route_11); at 5.4 um there are twice the straps and
# twice the feed points; the straps then take a quarter of the M7 tracks,
# of which signals used 5% (run route_10).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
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

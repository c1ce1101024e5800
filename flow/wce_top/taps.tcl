source flow/wce_top/session.tcl

open_design $build_dir/2_1_floorplan.odb SS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS
# Every row end gets a tap as its end cap, so the short rows of the pair
# channels reach a tap too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0.054 -halo_width_y 0.54

# PIN-EDGE BLOCKAGES
# The register files' pins stand every 0.144 um along one edge, on M4. With
# cells placed up to one site from that edge, the pins' escapes walled in the
# cells' own pins and the detailed router found no path for nets beside the
# east register file (DRT-0255, runs route_7 and route_8); a blockage of
# 1.5 um beside that register file alone let the route pass there. Each pin
# edge now gets a hard placement blockage 1.512 um deep over the macro's
# height. It starts behind the end caps of the rows there, which must stay
# where the taps put them, and is made only now, since made ahead of the taps
# it left every end cap outside its row (DPL-0004).
set keepout [expr {round(1.512 * $dbu)}]
set blockages 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    # The pin edge is the side nearer the mean of the signal pins.
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            set pin [$iterm getBBox]
            set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
            incr count
        }
    }
    set east [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0}]
    if {$east} {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $keepout}]
    } else {
        set x0 [expr {[$box xMin] - $keepout}]
        set x1 [$box xMin]
    }
    # Taps in the strip (the rows' end caps): the blockage begins behind them.
    set caps 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} {
            continue
        }
        set cap [$cell getBBox]
        if {[$cap xMax] <= $x0 || [$cap xMin] >= $x1 || [$cap yMax] <= [$box yMin] || [$cap yMin] >= [$box yMax]} {
            continue
        }
        if {$east} {
            set x0 [expr {max($x0, [$cap xMax])}]
        } else {
            set x1 [expr {min($x1, [$cap xMin])}]
        }
        incr caps
    }
    if {$caps == 0 || $x1 - $x0 < round(1.2 * $dbu)} {
        error "pin-edge blockage: [expr {double($x1 - $x0) / $dbu}] um beside [$inst getName] after $caps taps"
    }
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
    incr blockages
}
if {$blockages != 14} {
    error "pin-edge blockage: made $blockages, expected 14"
}
puts "pin-edge blockages: $blockages, [expr {double($keepout) / $dbu}] um from each pin edge"

write_db $build_dir/2_2_taps.odb
report_stage 2_2_taps

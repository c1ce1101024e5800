source flow/wce_top/session.tcl

open_design $build_dir/1_synth.odb SS
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# STACK
# The height is the sum of the stack from south to north: the partitions,
# the merge channel, the macro row with a clear gap on each side, and the
# coalescer strip along the north edge. The width is four partitions.
set link_master [$db findMaster wce_link]
set link_width [expr {double([$link_master getWidth]) / $dbu}]
set link_height [expr {double([$link_master getHeight]) / $dbu}]
set macro_master [$db findMaster fakeregfile_128x64]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

set channel_height 11.34            ;# merge control, classify, scoreboard, write buses
set macro_gap 0.54                  ;# two clear rows on each side of the macro row
set strip_height 12.69              ;# coalescer and doorbell output registers
# The pair channel holds the write, forward, bypass and release logic of one
# slice. Each pin edge keeps a placement blockage of 1.512 um (see the taps),
# so the channel is made nearly as wide as the 12 um limit allows.
set pair_channel 11.928

# PIN TRACKS
# The register file's 210 signal pins are M4 squares of 0.024 um on one
# edge, centred 0.012 um above a multiple of 0.048 um from its origin. On a
# macro row at y = 72.36 um every pin stood half an M4 track off, and on
# most register files no M3 or M5 track crossed the pins; the detailed router
# then found no path into the pins of one to three register files in each
# run (DRT-0255, runs route_7 to route_10). The row now stands on a multiple
# of 0.048 um, so that every pin lies on an M4 track, and every pin edge on a
# multiple of 0.144 um, so that an M3 track (0.036 um pitch, offset 0.009)
# and an M5 track (0.048 um pitch, offset 0.012) cross each pin. The pin
# edges of one pair are then 11.928 + 0.024 um apart, and the pairs stand
# 0.008 um apart, which makes the pair pitch 28.656 um, 199 x 0.144 um.
set pin_grid 0.144
set pair_gap 0.008

# The partitions' pins lie on the M5 and M6 tracks of their own origin, so
# each copy must start on a multiple of those 0.048 um pitches and of the
# 0.054 um site. At the partition's width of 90.072 um, abutted copies 1 and 3
# fell half a track off and the router found no access to their pins
# (DRT-0073). The copies therefore stand 0.432 um apart in pitch.
set link_pitch [snap_up $link_width 0.432]
set die_width [expr {3 * $link_pitch + $link_width}]
set row_y [snap_up [expr {$link_height + $channel_height + $macro_gap}] 0.048]
set die_height [snap_up [expr {$row_y + $macro_height + $macro_gap + $strip_height}] $row_height]
puts [format "floorplan: outline %.3f x %.3f um, macro row at y = %.3f um" $die_width $die_height $row_y]

# The rows stop two rows inside the die edge, so that no rail or strap end
# reaches past it. The partitions still abut the die's south edge.
set core_margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SYNTHESIS BUFFERS
# ABC sized its buffers for a guessed wire load. They go now, and
# repair_design puts back what the placed wires need.
remove_buffers

# PARTITIONS
# u_link0 to u_link3 stand on the south edge in PHY order.
foreach module {0 1 2 3} {
    set link [$block findInst u_link$module]
    $link setOrient R0
    $link setLocation [expr {round($module * $link_pitch * $dbu)}] 0
    $link setPlacementStatus FIRM
}

# MACRO ROW
# Seven pairs stand back to back. Bank 0 is mirrored so that its pins face
# the pair channel from the west, and bank 1 faces it from the east. The
# header slice 0 takes the middle pair, below the coalescer control and the
# doorbell pins. West of it stand the slices with the low halves of the three
# data chunks (1, 3, 5), east of it those with the high halves (2, 4, 6), so
# that the coalescer's chunk shifts stay within one half of the row.
set slice_order {1 3 5 0 2 4 6}
set pair_width [expr {2 * $macro_width + $pair_channel + $pair_gap}]
set row_width [expr {7 * $pair_width - $pair_gap}]
# Bank 0 of the west pair has its pins at row_x + 8.336 um, which must lie on
# the pin grid: row_x is the nearest such point to the centred row.
set pin_offset [expr {$macro_width - 0.024}]
set row_x [expr {round(((($die_width - $row_width) / 2) + $pin_offset) / $pin_grid) * $pin_grid - $pin_offset}]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    if {![regexp {gen_slice\\\[(\d+)\\\]\..*u_bank([01])\.} [$inst getName] -> slice bank]} {
        error "floorplan: macro [$inst getName] belongs to no window slice"
    }
    set pair_x [expr {$row_x + [lsearch $slice_order $slice] * $pair_width}]
    if {$bank == 0} {
        set orient MY
        set x $pair_x
    } else {
        set orient R0
        set x [expr {$pair_x + $macro_width + $pair_channel}]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 14} {
    error "floorplan: found $placed register-file macros, expected 14"
}
puts [format "floorplan: macro row from x = %.3f to %.3f um" $row_x [expr {$row_x + $row_width}]]

# Every signal pin must lie on an M4 track and be crossed by an M3 and an M5
# track (offsets and pitches of the platform's tracks, in nm).
set off_track 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set y_centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set on_m4 [expr {($y_centre - 12) % 48 == 0}]
        set m3 [expr {9 + 36 * int(ceil(([$box xMin] - 9) / 36.0))}]
        set m5 [expr {12 + 48 * int(ceil(([$box xMin] - 12) / 48.0))}]
        if {!$on_m4 || $m3 > [$box xMax] || $m5 > [$box xMax]} {
            incr off_track
        }
    }
}
if {$dbu != 1000 || $off_track > 0} {
    error "floorplan: $off_track register-file pins off the M3, M4 or M5 tracks"
}
puts "floorplan: every register-file pin on an M4 track and crossed by M3 and M5 tracks"

# WRITE MASKS
# The register files always write whole words, so their 64 write-mask pins
# are tied high. Synthesis shares one tie cell among all 896 of them, a net
# along the whole row that the detailed router could not finish in the outer
# pair channel (DRT-0255). Each register file gets a tie cell of its own,
# which the placer puts beside its pins.
set tie_master [$db findMaster TIEHIx1_ASAP7_75t_R]
set tie_number 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set tie [odb::dbInst_create $block $tie_master wmask_tie_$tie_number]
    set tie_net [odb::dbNet_create $block wmask_tie_$tie_number]
    [$tie findITerm H] connect $tie_net
    foreach iterm [$inst getITerms] {
        if {[string match wmask_in* [[$iterm getMTerm] getName]]} {
            $iterm disconnect
            $iterm connect $tie_net
        }
    }
    incr tie_number
}

# PORT BUFFERS
# Every port of the top that is not a PHY data port or a clock gets a buffer
# of its own, so that its net joins the pin to that buffer alone, as at each
# port of the partition. The 588 PHY data ports (mN_rx_data, mN_rx_valid,
# mN_phy_rst_n, mN_rate_half and mN_sideband) lie on the partitions' own pins,
# where the partition's buffers meet them; the clock ports feed the trees.
# scan_in and scan_out of chains 16 to 19 get their buffers when those chains
# are stitched after placement.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set phy_pattern {^m[0-3]_(rx_data\[[0-9]+\]|rx_valid|phy_rst_n|rate_half|sideband\[[0-9]+\])$}
set clock_ports {core_clk scan_clk m0_phy_full_clk m0_phy_half_clk m1_phy_full_clk m1_phy_half_clk
    m2_phy_full_clk m2_phy_half_clk m3_phy_full_clk m3_phy_half_clk}
set phy_count 0
set buffered 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp $phy_pattern $name]} {
        incr phy_count
        continue
    }
    if {$name in $clock_ports || [regexp {^scan_(in|out)\[(16|17|18|19)\]$} $name]} {
        continue
    }
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        error "floorplan: port $name joins no cell"
    }
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$buffered]
    set buffer_net [odb::dbNet_create $block port_buffer_${buffered}_net]
    if {[$port getIoType] eq "INPUT"} {
        # The buffer takes over every load of the input.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $buffer_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
    } elseif {[$port getIoType] eq "OUTPUT"} {
        # The port moves to a net of its own that the buffer drives. Its old
        # net is renamed, since a net that keeps the port's name is written
        # out as a second driver.
        $port connect $buffer_net
        if {[$net getName] eq $name} {
            $net rename port_buffer_${buffered}_in
            $buffer_net rename $name
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
    } else {
        error "floorplan: port $name is neither an input nor an output"
    }
    incr buffered
}
if {$phy_count != 4 * 147} {
    error "floorplan: found $phy_count PHY data ports, expected [expr {4 * 147}]"
}
puts "floorplan: $buffered port buffers, $phy_count PHY data ports left to the partitions"

# ROWS
# Rows keep one site from every macro and partition side and two rows from
# their north and south edges. The slivers left between the partitions hold
# no cell. The register files' pin edges get placement blockages after the
# taps. A halo of 1.512 um on every macro side took the rows behind the
# register files too, pushed cells into the merge channel and left 16
# global-route overflows there (run route_9).
cut_rows -halo_width_x $site_width -halo_width_y $macro_gap -row_min_width 1.0

write_db $build_dir/2_1_floorplan.odb
report_stage 2_1_floorplan

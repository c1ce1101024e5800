source flow/wce_top/session.tcl
source $::env(FLOW_COMMON)/scan.tcl

open_design $build_dir/3_1_global_place.odb SS
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]

# TIED OUTPUTS
# The RTL ties scan_out[19:16] low, and synthesis shares one tie cell among
# all constant bits. Each port gets a net of its own first, so that the
# chain's output buffer can drive it without cutting the other tied pins.
foreach chain {16 17 18 19} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
        $port connect [odb::dbNet_create $block scan_out_${chain}_net]
    }
    # A net that keeps the port's name is written out as a second driver.
    if {[$net getName] eq "scan_out\[$chain\]"} {
        $net rename scan_tie_${chain}
    }
}

# CHAINS
# All of the top's scan flops shift on the core tree, so the four chains
# are four strips from west to east: 16 and 17 end on the west edge, 18 and
# 19 on the east edge, where their ports are.
set by_x {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
}
set by_x [lsort -integer -index 0 $by_x]
set strip_size [expr {([llength $by_x] + 3) / 4}]

# Bands of 5 um keep each link short without long runs back along a row.
set strip 0
foreach chain {16 17 18 19} {
    set members {}
    foreach entry [lrange $by_x [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]] {
        lappend members [lindex $entry 1]
    }
    set length [stitch_chain [serpentine $members 5.0] "scan_in\[$chain\]" "scan_out\[$chain\]" \
        scan_chain_$chain BUFx4_ASAP7_75t_L]
    puts "scan: chain $chain has $length flops"
    incr strip
}

# New buffers start at their port and are legalized into the rows.
foreach inst [$block getInsts] {
    if {![string match scan_chain_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            set port [lindex [$net getBTerms] 0]
        }
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}
detailed_placement

estimate_parasitics -placement
repair_design

write_db $build_dir/3_2_stitch.odb
report_stage 3_2_stitch

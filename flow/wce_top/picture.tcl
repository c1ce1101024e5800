source flow/wce_top/session.tcl

open_design $build_dir/3_3_detail_place.odb SS

# GROUPS
# Partitions and macros, then the top's cells by the unit that they belong
# to, found by instance name. Repair and tree buffers fall under other.
set units {
    merge {gen_boundary* u_merge_control* u_west_merge* u_east_merge*}
    release {u_release_control*}
    window {u_window*}
    coalescer {u_coalescer*}
    config_status {u_config* u_status* u_credit*}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_line {group box dbu} {
    return [format "%s %.3f %.3f %.3f %.3f" $group \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set lines [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getName] eq "wce_link"} {
        set group partitions
    } elseif {[$master isBlock]} {
        set group macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        continue
    } else {
        set group other
        dict for {unit patterns} $units {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set group $unit
                }
            }
        }
    }
    dict lappend lines $group [box_line $group [$inst getBBox] $dbu]
}

set file [open $build_dir/reports/placement_boxes.txt w]
puts $file [box_line die [$block getDieArea] $dbu]
foreach group {partitions macros other merge release window coalescer config_status} {
    if {[dict exists $lines $group]} {
        puts $file [join [dict get $lines $group] \n]
    }
}
close $file

source flow/wce_top/session.tcl

open_design $build_dir/5_7_slew_eco.odb SS

# FILL
# The pin-edge blockages kept cells away while they were placed. They go
# now, so that fillers close every row: left empty, the strips cut the
# n-wells of the pair channels' rows off their end-cap taps, and sign-off
# found 425 n-wells that reached no tap (run route_11).
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
# Plain fillers of every flavour in use, as in the partition.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
connect_supplies

# NET NAMES
# A netlist module has one name space for its nets and its instances. The
# write-mask tie cells and their nets share their names (wmask_tie_N), and
# sign-off's reader stopped on the first of them in the final netlist
# ("Failed to detect width for identifier"). Any net named like an
# instance takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "net names: $renamed nets renamed apart from their instances"

# FINAL DATABASE
# Both are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/final.v

# EXTRACTION
# The top's own wires only. Each partition keeps its own SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

source $::env(FLOW_COMMON)/session.tcl

open_design $build_dir/5_3_eco.odb SS

# FILL
# Every gap in every row gets a filler, so that the wells and the implant
# layers run unbroken between the taps. The placer matches each gap to the
# threshold implant of its neighbours, so every flavour in use has fillers.
# Plain fillers only, because decaps placed after routing can break
# spacing to the signal wires.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
connect_supplies

# FINAL DATABASE
# Both are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/final.v

# EXTRACTION
# ASAP7 ships one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

source flow/wce_top/session.tcl

# EXTRACTION FOR AN ECO
# Runs in a session of its own, because extraction drops the router's
# patches from the database in memory, and a database routed again after it
# came out with hundreds of broken nets (checkConnectivity). Used by the ECO
# stages of both levels: ECO_ODB names the routed database, ECO_SPEF the
# output.
open_design $::env(ECO_ODB) SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)

source $::env(FLOW_COMMON)/session.tcl

# PARTITION VIEWS BY CORNER
# The shared open_design reads every file of FLOW_EXTRA_LIBS for every
# corner, so a top session that loaded SS and FF timed the partition with
# its slow view at both, and the hold repair at FF saw the partition's slow
# clock-to-output. In sign-off, which reads the fast view at FF, 545 shift
# paths from the partitions into the top's boundary registers then missed
# hold by up to 58.7 ps (run route_11). The top names the partition's view
# with %CORNER%, which this open_design replaces with each loaded corner.
proc open_design {odb corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [liberty_files $corner] [env_or_empty FLOW_EXTRA_LIBS]] {
      read_liberty -corner $corner [string map [list %CORNER% $corner] $file]
    }
  }
  read_db $odb
  source $::platform_dir/setRC.tcl
  set_thread_count $::env(FLOW_THREADS)
  set_dont_use $::env(FLOW_DONT_USE)
}

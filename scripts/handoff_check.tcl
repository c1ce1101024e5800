# Times every port of wce_top from its hand-off Liberty and constraints, as
# a user of the block would: the block stands alone in a wrapper whose ports
# carry its own names, so that the hand-off SDC applies unchanged.
set handoff $::env(CHECK_HANDOFF)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)

# The constraints' driving cell comes from the kit's buffer library.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(CHECK_LIBERTY)
read_verilog $::env(CHECK_WRAPPER)
link_design wce_top_wrapper
read_sdc $handoff/wce_top/sdc/${mode}_$corner.sdc

set slacks [open $out w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set slack none
    foreach end $ends {
      set value [expr {[$end slack] * 1e12}]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack ne "none"} {
      set slack [format %.1f $slack]
    }
    puts $slacks "$name $direction $side $slack"
  }
}
close $slacks
puts "handoff_check: $mode $corner timed [llength [get_ports *]] ports"

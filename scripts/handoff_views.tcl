# Reads the top's abstract and its Liberty into OpenROAD and writes what a
# user would see of them: the block's size, its pins with their layers and
# directions, and the layers that it obstructs.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIBERTY)

set out [open $::env(CHECK_OUT) w]
set master [[ord::get_db] findMaster wce_top]
if {$master eq "NULL"} {
  puts $out "error no macro wce_top in $::env(CHECK_LEF)"
  close $out
  exit
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts $out "size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts $out "pin [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]] [join [lsort -unique $layers] ,]"
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    puts $out "obstruction [$layer getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}

# Liberty pins as OpenSTA reads them.
set cell [sta::find_liberty_cell wce_top]
if {$cell eq "NULL" || $cell eq ""} {
  puts $out "error no cell wce_top in $::env(CHECK_LIBERTY)"
} else {
  set pins [$cell liberty_port_iterator]
  while {[$pins has_next]} {
    set port [$pins next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        puts $out "liberty [get_name $member] [sta::liberty_port_direction $member]"
      }
      $members finish
    } else {
      puts $out "liberty [get_name $port] [sta::liberty_port_direction $port]"
    }
  }
  $pins finish
}
close $out

#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 1 || ! -f $1 ]]; then
  echo "usage: scripts/fault_pin_edge.sh ODB" >&2
  exit 2
fi

script=$(mktemp --suffix .tcl)
trap 'rm -f "$script"' EXIT
cat > "$script" <<'EOF'
set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_ODB)
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set bterm [$block findBTerm "rx_data\[0\]"]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}]] x0 x1 height

# SAME SHAPE ON THE NORTH EDGE
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
$pin setPlacementStatus PLACED

odb::write_db $db $::env(FAULT_ODB)
puts "fault_pin_edge: rx_data\[0\] moved to the north edge of $::env(FAULT_ODB)"
EOF
FAULT_ODB=$1 openroad -exit -no_init -no_splash "$script" | grep -v '^\[INFO ORD'

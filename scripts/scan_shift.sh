#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/scan_shift.sh [-t] [-d ODB] [-l STITCH_LOG] [-P PARTITION_ODB] [-L PARTITION_STITCH_LOG]" >&2
  exit 2
}

level=wce_link
odb=""
stitch_log=""
partition_odb=build/wce_link/3_3_detail_place.odb
partition_log=build/wce_link/logs/3_2_stitch.log
while getopts "td:l:P:L:" option; do
  case $option in
    t) level=wce_top ;;
    d) odb=$OPTARG ;;
    l) stitch_log=$OPTARG ;;
    P) partition_odb=$OPTARG ;;
    L) partition_log=$OPTARG ;;
    *) usage ;;
  esac
done
[[ $OPTIND -gt $# ]] || usage
odb=${odb:-build/$level/3_3_detail_place.odb}
stitch_log=${stitch_log:-build/$level/logs/3_2_stitch.log}

fail() {
  echo "FAIL scan_shift: $1 against a complete run"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$odb" "$stitch_log" "$partition_odb" "$partition_log" tests/cases/scan_shift_tb.sv; do
  [[ -f $file ]] || fail "missing $file"
done
work=build/scripts/scan_shift/$level
mkdir -p "$work"

# NETLISTS
# The top needs the partition netlist and the register-file model as well.
netlists=("$work/$level.v")
databases=("$odb")
if [[ $level == wce_top ]]; then
  netlists+=("$work/wce_link.v")
  databases+=("$partition_odb")
fi
for index in "${!netlists[@]}"; do
  script=$work/write_netlist_$index.tcl
  printf 'read_db %s\nwrite_verilog %s\n' "${databases[$index]}" "${netlists[$index]}" > "$script"
  openroad -exit -no_init -no_splash "$script" > "$work/write_netlist_$index.log" 2>&1 \
    || fail "openroad could not write ${netlists[$index]}, see $work/write_netlist_$index.log"
done
if [[ $level == wce_top ]]; then
  netlists+=(rtl/model/fakeregfile_128x64.sv)
fi

# CHAIN LENGTHS
# The lengths are the ones the stitch stages reported, so the simulation
# checks the netlist against what the flow meant to build. Top chain 4N+j
# runs through chain j of partition N and no flop of the top.
chain_length() {
  sed -n "s/^scan: chain $2 has \([0-9]*\) flops$/\1/p" "$1" | tail -n 1
}
lengths=()
chains=$([[ $level == wce_top ]] && echo 20 || echo 4)
for ((chain = 0; chain < chains; chain++)); do
  if [[ $level == wce_top && $chain -lt 16 ]]; then
    length=$(chain_length "$partition_log" $((chain % 4)))
  else
    length=$(chain_length "$stitch_log" $chain)
  fi
  [[ -n $length ]] || fail "no stitched length of chain $chain"
  lengths+=("+length$chain=$length")
done
echo "scan_shift: $level from $odb, chain lengths ${lengths[*]}"

scripts/cell_models.sh "$work/cells" || fail "no cell models"

# SIMULATION
# Icarus cannot model the kit's ifnone paths on edge arcs and says so for
# each flop. Those messages are dropped, since no delay is simulated.
defines=()
[[ $level == wce_top ]] && defines+=(-DSCAN_SHIFT_TOP)
if ! iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$work/sim.vvp" tests/cases/scan_shift_tb.sv \
    "${netlists[@]}" "$work"/cells/*.v > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -n 20
  fail "iverilog could not compile the netlist"
fi

vvp -n "$work/sim.vvp" "${lengths[@]}" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|scan_shift:)' "$work/sim.log"
[[ $status -eq 0 ]] || fail "vvp exited with $status, see $work/sim.log"
summary=$(grep '^scan_shift: ' "$work/sim.log" | tail -n 1)
[[ -n $summary ]] || fail "no summary line in $work/sim.log"
[[ $summary == "scan_shift: 0 of "* ]]

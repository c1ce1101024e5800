#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/four_state.sh [-p PATCH]" >&2
  exit 2
}

patch_file=""
while getopts "p:" option; do
  case $option in
    p) patch_file=$OPTARG ;;
    *) usage ;;
  esac
done
[[ $OPTIND -gt $# ]] || usage

fail() {
  echo "FAIL four_state: $1 against a complete run"
  exit 1
}

work=build/scripts/four_state
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# SOURCES
# A patch is applied to a copy of the RTL, never to the checkout.
root=.
mkdir -p "$work"
if [[ -n $patch_file ]]; then
  [[ -f $patch_file ]] || fail "no patch $patch_file"
  root=$work/patched
  rm -rf "$root"
  mkdir -p "$root"
  cp -r rtl "$root/"
  patch -s -p1 -d "$root" < "$patch_file" || fail "$patch_file does not apply"
  echo "four_state: RTL patched by $patch_file in $root"
fi

sources=(tests/cases/four_state_tb.sv)
for name in wce_pkg wce_sync wce_reset_sync wce_clock_gate wce_clock_mux wce_clock_switch wce_sram_128x64 wce_check_arm; do
  sources+=("$root/rtl/common/$name.sv")
done
sources+=("$root"/rtl/model/*.sv "$root"/rtl/link/*.sv "$root"/rtl/top/*.sv)

# The wrappers instantiate five kit cells (AND2, OR2, INV, AO22, ICG).
for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  sources+=("$cells/asap7sc7p5t_$library.v")
done
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# COMPILE AND RUN
# Icarus cannot model the kit's ifnone paths on edge arcs and says so for
# each flop. Those messages are dropped, since no delay is simulated.
if ! iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$work/sim.vvp" "${sources[@]}" \
    > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -n 20
  fail "iverilog could not compile the design"
fi
grep -v 'sorry: ifnone' "$work/compile.log" | grep -i 'error' && fail "iverilog reported errors"

vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|four_state:)' "$work/sim.log"
[[ $status -eq 0 ]] || fail "vvp exited with $status, see $work/sim.log"
grep -m 3 '^ERROR' "$work/sim.log" && fail "the simulation reported errors"

summary=$(grep '^four_state: ' "$work/sim.log" | tail -n 1)
[[ -n $summary ]] || fail "no summary line in $work/sim.log"
[[ $summary == "four_state: 0 of "* ]] || exit 1
grep -q '^FAIL' "$work/sim.log" && exit 1
exit 0

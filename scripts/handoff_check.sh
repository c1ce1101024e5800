#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/handoff_check.sh [-d HANDOFF] [-s TOP_SIGNOFF_OUT] [-n TOP_NETLIST] [-o OUT] [-b BAD_INPUT]" >&2
  exit 2
}

handoff=build/handoff
signoff_out=build/signoff/wce_top
netlist=build/wce_top/final.v
out=build/handoff_check
bad_input=""
while getopts "d:s:n:o:b:" option; do
  case $option in
    d) handoff=$OPTARG ;;
    s) signoff_out=$OPTARG ;;
    n) netlist=$OPTARG ;;
    o) out=$OPTARG ;;
    b) bad_input=$OPTARG ;;
    *) usage ;;
  esac
done
[[ $OPTIND -gt $# ]] || usage
modes=(full_rate half_rate scan_shift)
corners=(SS FF)

fail() {
  echo "FAIL handoff_check: $1"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
command -v openroad > /dev/null || fail "openroad not found"
[[ -f $netlist ]] || fail "missing $netlist"
[[ -f $handoff/wce_top/wce_top.lef ]] || fail "missing $handoff/wce_top/wce_top.lef"
[[ -f $handoff/wce_top/pins.txt ]] || fail "missing $handoff/wce_top/pins.txt"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    for file in "$handoff/wce_top/wce_top_$corner.lib" "$handoff/wce_top/sdc/${mode}_$corner.sdc" \
        "$signoff_out/timing/$mode/$corner/sta.tsv"; do
      [[ -f $file ]] || fail "missing $file"
    done
  done
done
rm -rf "$out"
mkdir -p "$out"

# BAD INPUT
# An awk script changes copies of one kind of view in the output folder,
# named by its file: *_lef_* the abstract, *_lib_* the Liberty files,
# *_sdc_* the constraints. The hand-off folder is never changed.
if [[ -n $bad_input ]]; then
  [[ -f $bad_input && $bad_input == *.awk ]] || fail "bad input $bad_input is no awk script"
  copy=$out/bad
  mkdir -p "$copy/wce_top/sdc"
  cp "$handoff/wce_top/wce_top.lef" "$handoff/wce_top/pins.txt" "$handoff"/wce_top/wce_top_*.lib "$copy/wce_top/"
  cp "$handoff"/wce_top/sdc/*.sdc "$copy/wce_top/sdc/"
  case $(basename "$bad_input") in
    *_lef_*) targets=("$copy/wce_top/wce_top.lef") ;;
    *_lib_*) targets=("$copy"/wce_top/wce_top_*.lib) ;;
    *_sdc_*) targets=("$copy"/wce_top/sdc/*.sdc) ;;
    *) fail "bad input $bad_input names no kind of view" ;;
  esac
  for target in "${targets[@]}"; do
    awk -f "$bad_input" "$target" > "$target.changed" || fail "$bad_input does not apply to $target"
    cmp -s "$target" "$target.changed" && fail "$bad_input changes nothing in $target"
    mv "$target.changed" "$target"
  done
  handoff=$copy
  echo "handoff_check: views changed by $bad_input in $copy"
fi

# WRAPPER
# The block alone under a wrapper with the same port names.
wrapper=$out/wce_top_wrapper.v
$PYTHON_EXE - "$netlist" "$wrapper" <<'EOF' || fail "no wrapper written from $netlist"
import re
import sys

netlist = open(sys.argv[1]).read()
count = netlist[: netlist.index(");")].count(",") + 1
declarations = re.findall(r"^\s*((?:input|output|inout)\s+(?:\[\d+:0\]\s+)?(\w+));", netlist, re.M)[:count]
lines = ["module wce_top_wrapper ("]
lines.append(",\n".join(f"  {name}" for _, name in declarations))
lines.append(");")
lines += [f"  {declaration};" for declaration, _ in declarations]
lines.append("  wce_top u_top (")
lines.append(",\n".join(f"    .{name}({name})" for _, name in declarations))
lines.append("  );")
lines.append("endmodule")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF

# ABSTRACT AND LIBERTY IN OPENROAD
CHECK_LEF=$handoff/wce_top/wce_top.lef CHECK_LIBERTY=$handoff/wce_top/wce_top_SS.lib CHECK_OUT=$out/views.txt \
  timeout 600 openroad -exit -no_init -no_splash scripts/handoff_views.tcl > "$out/views.log" 2>&1 \
  || fail "the views could not be read, see $out/views.log"
[[ -s $out/views.txt ]] || fail "no view summary in $out/views.txt"

# PORT TIMING IN OPENSTA
# Liberty warnings 1212 (timing groups on some kit output pins) are the
# kit's own, and the register files that the derate names (354) are inside
# the view. Any other error or warning stops the check.
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    log=$out/${mode}_$corner.log
    CHECK_HANDOFF=$handoff CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_WRAPPER=$wrapper \
      CHECK_LIBERTY=$handoff/wce_top/wce_top_$corner.lib CHECK_OUT=$out/${mode}_$corner.slacks \
      timeout 900 sta -no_splash -threads 4 -exit scripts/handoff_check.tcl > "$log" 2>&1
    status=$?
    [[ $status -eq 124 ]] && fail "$mode $corner timed out, see $log"
    messages=$(grep -E '^(Error|Warning)' "$log" | grep -v '^Warning 1212:' | grep -v "^Warning 354: .*cell 'fakeregfile_128x64' not found")
    if [[ -n $messages ]]; then
      head -n 5 <<< "$messages"
      fail "$mode $corner could not run cleanly, see $log"
    fi
    grep -q "^handoff_check: $mode $corner timed" "$log" || fail "$mode $corner ended without its summary, see $log"
  done
done

# COMPARISON
# The views' check arcs fold the block's own paths and trees without the 5%
# derate that sign-off applies to them, and the constraints count from the
# mean register arrival, where sign-off counts from one register's derated
# arrival (5% of 329 ps at SS in function, of 435 ps in shift). In shift the
# resets also run through their whole trees inside the block, so the
# tolerance is twice that of the functional modes.
$PYTHON_EXE scripts/handoff_compare.py --netlist "$netlist" --views "$out/views.txt" --pins "$handoff/wce_top/pins.txt" \
  --signoff "$signoff_out" --slacks "$out" --handoff "$handoff" \
  --tolerance full_rate=60 --tolerance half_rate=60 --tolerance scan_shift=120 --modes "${modes[@]}" --corners "${corners[@]}" \
  | tee "$out/handoff_check.txt"
status=${PIPESTATUS[0]}
grep -qE '^(PASS|FAIL) handoff_check' "$out/handoff_check.txt" || fail "the comparison ended without a verdict"
exit "$status"

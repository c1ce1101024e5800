#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/rate_switch.sh [-n PARTITION_NETLIST] [-c CLOCK_NET] [-e ENABLE_NET] [-s SEED] [-p PATCH] [-a PLUSARGS]" >&2
  exit 2
}

netlist=""
clock_net=module_clock
enable_net=half_enabled
seed=8
patch_file=""
plusargs=""
while getopts "n:c:e:s:p:a:" option; do
  case $option in
    n) netlist=$OPTARG ;;
    c) clock_net=$OPTARG ;;
    e) enable_net=$OPTARG ;;
    s) seed=$OPTARG ;;
    p) patch_file=$OPTARG ;;
    a) plusargs=$OPTARG ;;
    *) usage ;;
  esac
done
[[ $OPTIND -gt $# ]] || usage

fail() {
  echo "FAIL rate_switch: $1 against a complete run"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=build/scripts/rate_switch${netlist:+_netlist}${patch_file:+_patched}
mkdir -p "$work"

# A patch is applied to a copy of the RTL, never to the checkout.
root=.
if [[ -n $patch_file ]]; then
  [[ -f $patch_file ]] || fail "no patch $patch_file"
  root=$work/patched
  rm -rf "$root"
  mkdir -p "$root"
  cp -r rtl "$root/"
  patch -s -p1 -d "$root" < "$patch_file" || fail "$patch_file does not apply"
  echo "rate_switch: RTL patched by $patch_file in $root"
fi

# SOURCES
# The testbench's own rate run supplies the traffic and the checking. A
# monitor bound into every partition measures the switch output, and one
# bound into the top counts releases.
sources=()
for name in wce_pkg wce_sync wce_reset_sync wce_clock_gate wce_clock_mux wce_clock_switch wce_sram_128x64 wce_check_arm; do
  sources+=("$root/rtl/common/$name.sv")
done
sources+=("$root"/rtl/model/*.sv)
if [[ -n $netlist ]]; then
  [[ -f $netlist ]] || fail "no netlist $netlist"
  scripts/cell_models.sh "$work/cells" || fail "no cell models"
  sources+=("$netlist" "$work"/cells/*.v)
else
  sources+=("$root"/rtl/link/*.sv)
  for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    sources+=("$cells/asap7sc7p5t_$library.v")
  done
fi
sources+=("$root"/rtl/top/*.sv tb/wce_tb_pkg.sv tb/wce_top_tb.sv tests/cases/rate_switch_monitor.sv)
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# BUILD
echo "rate_switch: building in $work${netlist:+ with $netlist}"
verilator --binary --timing --timescale 1ns/1ps -j 3 --top-module wce_top_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  "+define+RATE_SWITCH_CLOCK=$clock_net" "+define+RATE_SWITCH_HALF=$enable_net" \
  --Mdir "$work/obj" -o bench "${sources[@]}" > "$work/build.log" 2>&1 \
  || { grep -m 10 '%Error' "$work/build.log"; fail "verilator could not build the bench, see $work/build.log"; }

# RUN
# Extra plusargs give a bad input to the same build, for example a word clock
# with a short high phase (+full_high_ps=450).
log=$work/run${plusargs:+_args}.log
[[ -n $plusargs ]] && echo "rate_switch: run with $plusargs"
# shellcheck disable=SC2086
"$work/obj/bench" +test=rate +seed="$seed" $plusargs +period_ns=1.0 > "$log" 2>&1
status=$?
grep -E '^(INFO rate|INFO phy_full|BENCH|ERROR)' "$log" | head -n 20
[[ $status -eq 0 ]] || fail "the bench exited with $status, see $log"

# PULSES
# The limit is the specification's: no pulse at the switch output under half
# the period of the faster word clock at the mux. The periods are those the
# bench simulated at the partition pins (it runs each module a few
# picoseconds off 1.0 GHz), and half of an odd period is rounded down to the
# simulator's 1 ps step, because such a clock has one phase 1 ps shorter.
shortest=""
lowest_margin=""
failed=0
modules=0
while read -r _ _ instance _ full_min full_max _ half_min half_max _ high _ low _ pulses _ to_half _ to_full; do
  for value in "$full_min" "$full_max" "$half_min" "$half_max" "$high" "$low" "$pulses" "$to_half" "$to_full"; do
    [[ $value =~ ^[0-9]+$ ]] || fail "unparsed monitor line for $instance"
  done
  modules=$((modules + 1))
  module=${instance%.u_rate_switch_pulses}
  module=${module##*.}
  pulse=$(( high < low ? high : low ))
  [[ -z $shortest || $pulse -lt $shortest ]] && shortest=$pulse
  faster=$(( full_min < half_min ? full_min : half_min ))
  bound=$(( faster / 2 ))
  margin=$(( pulse - bound ))
  [[ -z $lowest_margin || $margin -lt $lowest_margin ]] && lowest_margin=$margin
  figure="phy_full $full_min to $full_max ps, phy_half $half_min to $half_max ps simulated; shortest pulse $pulse ps (high $high, low $low) over $pulses pulses against a bound of $bound ps (half of $faster ps); $to_half switches to half and $to_full back"
  if [[ $pulse -lt $bound || $to_half -lt 1 || $to_full -lt 1 ]]; then
    echo "FAIL rate_switch $module: $figure"
    failed=$((failed + 1))
  else
    echo "PASS rate_switch $module: $figure"
  fi
done < <(grep '^RATE_SWITCH pulses ' "$log")
[[ $modules -eq 4 ]] || fail "$modules switch monitors reported, 4 expected"

# FLITS
# Every flit that the sender numbered must be released exactly once. The
# testbench checks the beats themselves, and counts the flits whose data it
# checked at the doorbell port (writes with chunks).
read -r _ _ _ sent _ checked _ errors < <(grep '^RATE_SWITCH bench ' "$log")
read -r _ _ released _ duplicates < <(grep '^RATE_SWITCH releases ' "$log")
for value in "${sent:-}" "${checked:-}" "${errors:-}" "${released:-}" "${duplicates:-}"; do
  [[ $value =~ ^[0-9]+$ ]] || fail "no flit counts in $log"
done
echo "FIGURE shortest_pulse_ps $shortest"
echo "FIGURE pulse_margin_ps $lowest_margin"
echo "FIGURE flits_sent $sent"
echo "FIGURE flits_released $released"
echo "FIGURE flits_lost $((sent - released))"
echo "FIGURE duplicates_dropped $duplicates"
echo "FIGURE flits_checked $checked"
figure="$sent sent, $released released, $duplicates copies dropped at the top, $checked checked at the doorbell port"
if [[ $released -ne $sent || $errors -ne 0 ]]; then
  echo "FAIL rate_switch flits: $figure against every flit released once"
  failed=$((failed + 1))
else
  echo "PASS rate_switch flits: $figure against every flit released once"
fi
if ! grep -q '^BENCH PASS' "$log"; then
  echo "FAIL rate_switch bench: the rate run failed, see $log against BENCH PASS"
  failed=$((failed + 1))
fi
[[ $failed -eq 0 ]]

#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 4 ]]; then
  echo "usage: orfs_synth.sh CONFIG WORK_DIR OUTPUT_DIR THREADS [MAKE_VARIABLE=VALUE]..." >&2
  exit 2
fi
config=$(realpath "$1")
work=$(realpath -m "$2")
output=$(realpath -m "$3")
threads=$4
shift 4

# The stock flow is date-driven, so its synthesis is cleaned and run whole.
# The caller's make flags are dropped to keep its variables out of the
# stock flow.
env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$config" WORK_HOME="$work" NUM_CORES="$threads" "$@" clean_synth synth

design=$(sed -n 's/^export DESIGN_NICKNAME *= *//p' "$config")
results=$work/results/asap7/$design/base
mkdir -p "$output"
cp "$results/1_synth.odb" "$output/1_synth.odb"
cp "$results/1_2_yosys.v" "$output/1_synth.v"
cp "$work/reports/asap7/$design/base/synth_stat.txt" "$output/1_synth_stat.txt"

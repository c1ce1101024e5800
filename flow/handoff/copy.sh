#!/usr/bin/env bash
set -euo pipefail

build=$1
out=$2
level=$3
run=$4
origin="$(case $level in wce_top) echo top ;; *) echo partition ;; esac) run $run"
mkdir -p "$out"
cp "$build/final.gds" "$out/$level.gds"
{
  echo "// Copied by flow/handoff/copy.sh from final.v of $origin."
  cat "$build/final.v"
} > "$out/$level.v"

# The kit has one extraction rule set, so each corner gets the same file.
for corner in SS TT FF; do
  cp "$build/final.spef" "${out}/${level}_$corner.spef"
done
cat > "$out/${level}_copies.txt" <<NOTE
Written by flow/handoff/copy.sh from $build, $origin.
$level.gds is the final GDS and $level.v the final netlist, unchanged but for its first comment line.
${level}_SS.spef, ${level}_TT.spef and ${level}_FF.spef are copies of the one final extraction (final.spef),
because the kit has one extraction rule set (rcx_patterns.rules). The corners differ only in their Liberty files.
NOTE

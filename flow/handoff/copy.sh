#!/usr/bin/env bash
set -euo pipefail

build=$1
out=$2
level=$3
run=$4
mkdir -p "$out"
cp "$build/final.gds" "$out/$level.gds"
cp "$build/final.v" "$out/$level.v"

# The kit has one extraction rule set, so each corner gets the same file.
for corner in SS TT FF; do
  cp "$build/final.spef" "${out}/${level}_$corner.spef"
done
cat > "$out/${level}_spef.txt" <<NOTE
Written by flow/handoff/copy.sh from $build/final.spef, $level run $run.
${level}_SS.spef, ${level}_TT.spef and ${level}_FF.spef are the same extraction, because the kit has one
extraction rule set (rcx_patterns.rules). Corners differ only in their Liberty files.
NOTE

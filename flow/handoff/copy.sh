#!/usr/bin/env bash
set -euo pipefail

build=$1
out=$2
level=$3
mkdir -p "$out"
cp "$build/final.gds" "$out/$level.gds"
cp "$build/final.v" "$out/$level.v"
for corner in SS TT FF; do
  cp "$build/final.spef" "${out}/${level}_$corner.spef"
done

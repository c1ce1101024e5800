#!/usr/bin/env bash
set -uo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: scripts/check_floorplan.sh ODB TARGETS [ITEM]..." >&2
  exit 2
fi
if ! command -v openroad > /dev/null; then
  echo "FAIL check_floorplan: openroad not found against a complete run"
  exit 1
fi

# OpenROAD passes no arguments to its script, so they travel in the
# environment.
log=$(mktemp)
trap 'rm -f "$log"' EXIT
CHECK_ODB=$1 CHECK_TARGETS=$2 CHECK_ITEMS="${*:3}" \
  openroad -exit -no_init -no_splash "$(dirname "$0")/check_floorplan.tcl" > "$log" 2>&1
status=$?
grep -v '^\[INFO ORD' "$log"

# A run counts only when it ends on its own summary line.
if ! tail -n 1 "$log" | grep -q '^check_floorplan: [0-9]* failed'; then
  echo "FAIL check_floorplan: no summary line against a complete run"
  exit 1
fi

# OPEN ITEMS
# A miss that signoff/pending lists as floorplan-LEVEL-ITEM is open, not
# failed. A listed item that passes must leave the list.
level=$(basename "$(dirname "$2")")
pending=signoff/pending
open_items=""
if [[ -f $pending ]]; then
  open_items=$(awk -v prefix="floorplan-$level-" 'index($1, prefix) == 1 { print substr($1, length(prefix) + 1) }' "$pending")
fi
failed=$(awk '$1 == "FAIL" { sub(/:.*/, "", $2); print $2 }' "$log" | sort -u)
missed=0
for item in $failed; do
  if grep -qx "$item" <<< "$open_items"; then
    echo "OPEN $item: listed in $pending as floorplan-$level-$item"
  else
    missed=1
  fi
done
for item in $open_items; do
  if [[ $# -eq 2 ]] && ! grep -qx "$item" <<< "$failed"; then
    echo "FAIL $item: listed in $pending as floorplan-$level-$item but it passes"
    missed=1
  fi
done
if [[ $status -ne 0 && -z $failed ]]; then
  exit $status
fi
exit $missed

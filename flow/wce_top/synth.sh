#!/usr/bin/env bash
# Runs the top's synthesis in the stock flow, which works in its own folder
# and so needs the partition's views by absolute path. The stage's command
# names them relative to the checkout, so that its content hash is the same
# wherever the checkout stands.
set -euo pipefail
if [[ $# -ne 5 ]]; then
  echo "usage: synth.sh BUILD_DIR VIEWS_DIR BLACKBOX THREADS DONT_USE" >&2
  exit 2
fi
build=$1
views=$(realpath "$2")
blackbox=$(realpath "$3")
exec flow/common/orfs_synth.sh flow/wce_top/config.mk "$build/orfs" "$build" "$4" \
  LINK_VIEWS="$views" LINK_BLACKBOX="$blackbox" DONT_USE_CELLS="$5"

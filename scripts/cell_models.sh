#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 1 ]]; then
  echo "usage: scripts/cell_models.sh OUTPUT_DIR" >&2
  exit 2
fi
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
output=$1
mkdir -p "$output"

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same function, so their models are the RVT ones renamed.
# Every model file repeats the same primitives, which are kept once.
sources=()
for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  sources+=("$cells/asap7sc7p5t_$library.v")
done
sources+=("$cells/empty.v")
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "cell_models.sh: missing $file" >&2; exit 1; }
done

sed -n '/^primitive/,/^endprimitive/p' "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$output/asap7_primitives.v"
# The models have no delays. Behind a clock tree of buffers, a register on a
# deeper branch then takes its neighbour's new value on the same edge (a
# partition netlist raised core_ready one module clock early this way), so
# every register output gets 10 ps.
for flavour in R L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
    -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "${sources[@]}" > "$output/asap7_$flavour.v"
done

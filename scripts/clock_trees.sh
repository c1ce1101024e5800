#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/clock_trees.sh [-l LINK_OUT] [-t TOP_OUT] [-o OUT] [-b BAD_INPUT] [-m MODE]... [-c CORNER]..." >&2
  exit 2
}

link_out=build/signoff/wce_link
top_out=build/signoff/wce_top
out=build/flat/clock_trees
bad_input=""
modes=()
corners=()
while getopts "l:t:o:b:m:c:" option; do
  case $option in
    l) link_out=$OPTARG ;;
    t) top_out=$OPTARG ;;
    o) out=$OPTARG ;;
    b) bad_input=$OPTARG ;;
    m) modes+=("$OPTARG") ;;
    c) corners+=("$OPTARG") ;;
    *) usage ;;
  esac
done
[[ $OPTIND -gt $# ]] || usage
[[ ${#modes[@]} -gt 0 ]] || modes=(full_rate half_rate)
[[ ${#corners[@]} -gt 0 ]] || corners=(SS FF)

fail() {
  echo "FAIL clock_trees: $1 against a complete run"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
for mode in "${modes[@]}"; do
  [[ $mode == full_rate || $mode == half_rate ]] || fail "$mode is no functional mode"
done
for corner in "${corners[@]}"; do
  for file in "$link_out/layout/final.v" "$top_out/layout/final.v" \
      "$link_out/parasitics/$corner.spef" "$top_out/parasitics/$corner.spef"; do
    [[ -f $file ]] || fail "missing $file"
  done
done
rm -rf "$out"
mkdir -p "$out"

# BAD INPUT
# A patch (.patch) changes a copy of the constraints, and an awk script
# (.awk) copies of the partition's parasitics, in the output folder. The
# checkout and the sign-off outputs are never changed.
constraints=constraints
case $bad_input in
  "") ;;
  *.patch)
    [[ -f $bad_input ]] || fail "no patch $bad_input"
    mkdir -p "$out/bad"
    cp -r constraints "$out/bad/"
    patch -s -p1 -d "$out/bad" < "$bad_input" || fail "$bad_input does not apply"
    constraints=$out/bad/constraints
    echo "clock_trees: constraints patched by $bad_input in $constraints"
    ;;
  *.awk)
    [[ -f $bad_input ]] || fail "no SPEF script $bad_input"
    copy=$out/bad/wce_link
    mkdir -p "$copy/layout" "$copy/parasitics"
    cp "$link_out/layout/final.v" "$copy/layout/"
    for corner in "${corners[@]}"; do
      awk -f "$bad_input" "$link_out/parasitics/$corner.spef" > "$copy/parasitics/$corner.spef" \
        || fail "$bad_input does not apply to $link_out/parasitics/$corner.spef"
    done
    link_out=$copy
    echo "clock_trees: partition parasitics changed by $bad_input in $copy"
    ;;
  *) fail "bad input $bad_input is neither a .patch nor an .awk script" ;;
esac

# SESSIONS
# One corner is loaded per session, because a session with several corners
# mixes their latencies at the generated module clocks.
export FLAT_CONSTRAINTS=$constraints FLAT_LINK_OUT=$link_out FLAT_TOP_OUT=$top_out
figures=$out/clock_trees.figures
summary=$out/clock_trees.txt
: > "$figures"
{
  echo "Clock insertion and skew of wce_top with four wce_link copies"
  echo "partition: $link_out"
  echo "top: $top_out"
  echo "Arrivals are midway between the early and late paths. core_clk counts from its port,"
  echo "each module clock from the partition's own clock pin."
  echo
} > "$summary"
failed=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    session=$out/$mode.$corner
    mkdir -p "$session"
    started=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$session \
      timeout 1800 sta -no_splash -threads 4 -exit scripts/clock_trees.tcl > "$session/sta.log" 2>&1
    status=$?
    [[ $status -eq 124 ]] && fail "$mode $corner timed out after 1800 s, see $session/sta.log"
    # The kit's Liberty files give timing groups on some output pins (1212),
    # which are ignored. Any other message stops the check.
    messages=$(grep -E '^(Error|Warning|FAIL clock_trees:)' "$session/sta.log" | grep -v '^Warning 1212:')
    if [[ -n $messages ]]; then
      head -n 5 <<< "$messages"
      fail "$mode $corner could not run cleanly, see $session/sta.log"
    fi
    last=$(tail -n 1 "$session/sta.log")
    [[ $last =~ ^clock_trees:\ $mode\ $corner\ ([0-9]+)\ failed$ ]] \
      || fail "$mode $corner ended without its summary, see $session/sta.log"
    grep -E '^(PASS|FAIL) clock_trees ' "$session/sta.log" | tee -a "$summary"
    echo "clock_trees: $mode $corner in $((SECONDS - started)) s"
    failed=$((failed + BASH_REMATCH[1]))

    # Five clocks, each with its count, insertion and skew.
    while IFS='=' read -r key value; do
      [[ -n $key && -n $value ]] || fail "unparsed line '$key=$value' in $session/figures"
      echo "${mode}_${corner}_$key=$value" >> "$figures"
    done < "$session/figures"
    [[ $(grep -c '_insertion_ps=' "$session/figures") -eq 5 ]] || fail "$mode $corner reports fewer than five clocks"
  done
done

echo "FIGURE clock_trees_failed $failed"
[[ $failed -eq 0 ]]

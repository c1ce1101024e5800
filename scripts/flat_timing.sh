#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/flat_timing.sh [-l LINK_OUT] [-t TOP_OUT] [-o OUT] [-b BAD_INPUT] [-m MODE]... [-c CORNER]..." >&2
  exit 2
}

link_out=build/signoff/wce_link
top_out=build/signoff/wce_top
out=build/flat/timing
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
[[ ${#modes[@]} -gt 0 ]] || modes=(full_rate half_rate scan_shift)
[[ ${#corners[@]} -gt 0 ]] || corners=(SS FF)

fail() {
  echo "FAIL flat_timing: $1 against a complete run"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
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
    echo "flat_timing: constraints patched by $bad_input in $constraints"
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
    echo "flat_timing: partition parasitics changed by $bad_input in $copy"
    ;;
  *) fail "bad input $bad_input is neither a .patch nor an .awk script" ;;
esac

# SESSIONS
# One corner is loaded per session, because a session with several corners
# mixes their latencies at the generated module clocks.
export FLAT_CONSTRAINTS=$constraints FLAT_LINK_OUT=$link_out FLAT_TOP_OUT=$top_out
figures=$out/flat_timing.figures
summary=$out/flat_timing.txt
: > "$figures"
failed=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    session=$out/$mode.$corner
    mkdir -p "$session"
    started=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$session \
      timeout 1800 sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$session/sta.log" 2>&1
    status=$?
    [[ $status -eq 124 ]] && fail "$mode $corner timed out after 1800 s, see $session/sta.log"
    # The kit's Liberty files give timing groups on some output pins (1212),
    # which are ignored. Any other message stops the check.
    messages=$(grep -E '^(Error|Warning|FAIL flat_timing:)' "$session/sta.log" | grep -v '^Warning 1212:')
    if [[ -n $messages ]]; then
      head -n 5 <<< "$messages"
      fail "$mode $corner could not run cleanly, see $session/sta.log"
    fi
    last=$(tail -n 1 "$session/sta.log")
    [[ $last == "flat_timing: $mode $corner "* ]] || fail "$mode $corner ended without its summary, see $session/sta.log"
    echo "$last in $((SECONDS - started)) s"

    # Every figure must parse, and every slack must be a number or none.
    while IFS='=' read -r key value; do
      [[ -n $key && -n $value ]] || fail "unparsed line '$key=$value' in $session/figures"
      echo "${mode}_${corner}_$key=$value" >> "$figures"
      if [[ $key == *_ps ]]; then
        [[ $value == none || $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || fail "unparsed slack $key=$value in $session/figures"
        if [[ $value == -* ]]; then
          path=$(sed -n "s/^${key%_ps}_path=//p" "$session/figures")
          echo "FAIL flat_timing $mode $corner ${key%_ps}: $value ps, $path"
          failed=$((failed + 1))
        fi
      fi
    done < "$session/figures"

    # UNCONSTRAINED ENDPOINTS
    # The functional modes leave none. Shift leaves only the D pins of the
    # switches' enable flops, whose word clocks the tester stops (the reason
    # stands in the top's shift constraints). Each listed pin is matched, and
    # the list must hold as many pins as its header counts.
    report=$session/unconstrained.rpt
    [[ -f $report ]] || fail "$mode $corner wrote no $report"
    count=$(sed -n 's/.*There \(are\|is\) \([0-9]*\) unconstrained endpoints\?.*/\2/p' "$report")
    count=${count:-0}
    pins=$(awk '/unconstrained endpoint/ {listing = 1; next} listing && NF == 1 {print $1}' "$report")
    listed=$(grep -c . <<< "$pins")
    [[ -n $pins ]] || listed=0
    [[ $listed -eq $count ]] || fail "$mode $corner: $report counts $count unconstrained endpoints and lists $listed"
    if [[ $mode == scan_shift ]]; then
      unnamed=$(grep -Ev '^u_link[0-3]/u_clock_switch\.(full_enable|full_stage1|half_enabled|half_stage1)[^/]*/D$' <<< "$pins" | grep .)
    else
      unnamed=$pins
    fi
    if [[ -n $unnamed ]]; then
      echo "FAIL flat_timing $mode $corner: $(grep -c . <<< "$unnamed") unconstrained endpoints without a written reason, first $(head -n 1 <<< "$unnamed")"
      failed=$((failed + 1))
    fi
  done
done

# SUMMARY
figure() {
  sed -n "s/^$1_$2_$3=//p" "$figures"
}
worst_copy() {
  for copy in 0 1 2 3; do
    figure "$1" "$2" "m${copy}_$3"
  done | grep -v none | sort -g | head -n 1
}
{
  echo "Flat timing of wce_top with four wce_link copies, slack in ps"
  echo "partition: $link_out"
  echo "top: $top_out"
  echo "constraints: $constraints"
  echo "The register file has a typical view only, so paths through the macros are estimates."
  echo
  format='%-11s %-6s %9s %9s %8s %13s %14s %14s %14s\n'
  printf "$format" mode corner setup hold rx_hold sideband_hold link_to_top top_to_link unconstrained
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      printf "$format" "$mode" "$corner" "$(figure $mode $corner setup_ps)" "$(figure $mode $corner hold_ps)" \
        "$(worst_copy $mode $corner rx_hold_ps)" "$(worst_copy $mode $corner sideband_hold_ps)" \
        "$(figure $mode $corner link_to_top_setup_ps)/$(figure $mode $corner link_to_top_hold_ps)" \
        "$(figure $mode $corner top_to_link_setup_ps)/$(figure $mode $corner top_to_link_hold_ps)" \
        "$(figure $mode $corner unconstrained_endpoints)"
    done
  done
  echo
  echo "rx_hold and sideband_hold are the worst of the four copies' mN_rx and mN_sideband ports."
  echo "link_to_top and top_to_link give setup/hold through the partitions' core_clk pins."
  echo "Paths are in $out/MODE.CORNER/paths.rpt."
} > "$summary"
cat "$summary"
echo "FIGURE flat_timing_failed $failed"
[[ $failed -eq 0 ]]

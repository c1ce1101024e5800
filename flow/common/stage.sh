#!/usr/bin/env bash
set -euo pipefail

name=""
stamp=""
log=""
outputs=()
inputs=()
while getopts "n:s:o:l:i:" option; do
  case $option in
    n) name=$OPTARG ;;
    s) stamp=$OPTARG ;;
    o) outputs+=("$OPTARG") ;;
    l) log=$OPTARG ;;
    i) inputs+=("$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [[ -z $name || -z $stamp || -z $log || ${#outputs[@]} -eq 0 || $# -eq 0 ]]; then
  echo "usage: stage.sh -n NAME -s STAMP -o OUTPUT -l LOG [-i INPUT]... -- COMMAND..." >&2
  exit 2
fi

# CONTENT HASH
# Inputs are hashed in the order given, each with its name, and a missing
# input is an error rather than an empty file.
digest() {
  for input in "${inputs[@]}"; do
    if [[ ! -f $input ]]; then
      echo "stage.sh: $name: input $input is missing" >&2
      return 1
    fi
    printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
  done
  printf 'command %s\n' "$*"
}
hash=$(digest "$@" | sha256sum | cut -d' ' -f1)

# UP-TO-DATE TEST
fresh=1
for output in "${outputs[@]}"; do
  [[ -f $output ]] || fresh=0
done
if [[ $fresh -eq 1 && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "$name: inputs unchanged, kept ${outputs[*]}"
  exit 0
fi

# RUN
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  echo "$name: failed after $(( $(date +%s) - start )) s, last lines of $log:" >&2
  tail -n 20 "$log" >&2
  exit 1
fi
for output in "${outputs[@]}"; do
  if [[ ! -f $output ]]; then
    echo "$name: finished without writing $output" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"

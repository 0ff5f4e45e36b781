#!/bin/bash
# Runs COMMAND unless OUTPUT exists and STAMP holds the hash of the inputs' content and the command line.
set -euo pipefail

name=$1 stamp=$2 output=$3 log=$4
shift 4
[ "$1" = "--" ] || { echo "stage.sh: expected -- before the inputs" >&2; exit 2; }
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ $# -gt 0 ] || { echo "stage.sh: expected -- before the command" >&2; exit 2; }
shift

for input in "${inputs[@]}"; do
  [ -f "$input" ] || { echo "stage $name: missing input $input" >&2; exit 1; }
done

hash=$( { printf '%s\n' "$*" "${FLOW_HASH_EXTRA:-}"
          for input in "${inputs[@]}"; do printf '%s ' "$input"; sha256sum < "$input"; done; } | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $name: up to date"
  exit 0
fi

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "stage $name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "stage $name: FAILED after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
[ -f "$output" ] || { echo "stage $name: no $output written" >&2; exit 1; }
echo "$hash" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"

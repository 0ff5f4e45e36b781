#!/bin/bash
set -u -o pipefail

if [ $# -lt 5 ]; then
  echo "usage: scan_shift.sh LEVEL WORK NETLIST ENGINE_NETLIST CELL_MODELS [MODULE=CHAIN_REPORT ...]" >&2
  exit 2
fi
level=$1
work=$2
netlist=$3
engine_netlist=$4
cell_models=$5
shift 5
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

case $level in
  ufd_engine) chains=20 ;;
  warta_ufd)  chains=180 ;;
  *)          chains=0 ;;
esac

fail() {
  echo "scan-shift $level: $*" >&2
  echo "scan-shift $level: 0 chains passed, $chains failed, not run" >&2
  exit 1
}

# INPUTS
for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$engine_netlist" "$cell_models"; do
  test -s "$file" || fail "missing $file"
done
reports=()
for item in "$@"; do
  test -s "${item#*=}" || fail "missing chain report ${item#*=}"
  reports+=(--report "$item")
done

# The engine is verilated once, as a hierarchical block, for its eight copies in the top. Flat, the top took
# 9 minutes to verilate instead of 1.5.
case $level in
  ufd_engine)
    defines=(-DSCAN_ENGINE)
    block=()
    hierarchy=()
    sources=("$netlist")
    ;;
  warta_ufd)
    defines=()
    block=(--block-netlist "$engine_netlist")
    hierarchy=(--hierarchical "$here/hier.vlt")
    sources=("$engine_netlist" "$netlist")
    ;;
  *)
    fail "unknown level"
    ;;
esac

rm -rf "$work"
mkdir -p "$work"
models=("$cell_models" "$here/icg_model.v" "$root/rtl/models/fakeram7_256x32.sv"
  "$root/rtl/models/fakeregfile_128x64.sv")

# TRACE
python3 "$here/scan_check.py" trace --level "$level" --netlist "$netlist" "${block[@]}" \
  --models "${models[@]}" --chains $chains "${reports[@]}" --physical "$work/physical_cells.v" \
  --out "$work/chains.txt" || fail "trace failed"

# Long enough for the longest chain, at least the 300 flops allowed, and a window of 256 bits
longest=$(awk -F'\t' '$1 == "chain" && $4 > m { m = $4 } END { print m + 0 }' "$work/chains.txt")
cycles=$(( (longest > 300 ? longest : 300) + 20 + 256 ))

# BUILD
start=$(date +%s)
verilator --binary --timing -j 4 --threads 1 -O1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN --top-module scan_shift_tb -DSCAN_TOP=$level -DSCAN_CHAINS=$chains "${defines[@]}" \
  "${hierarchy[@]}" --Mdir "$work/obj" -o scan_shift "${models[@]}" "$work/physical_cells.v" "${sources[@]}" \
  "$here/scan_shift_tb.sv" > "$work/verilate.log" 2>&1 \
  || { tail -n 20 "$work/verilate.log" >&2; fail "Verilator build failed"; }
built=$(date +%s)
cells=$(awk -F'\t' '$1 == "cells" { print $2 }' "$work/chains.txt")
echo "scan-shift $level: built in $((built - start)) s, $cells cells"

# SHIFT
timeout 600 "$work/obj/scan_shift" +cycles=$cycles +dump="$work/shift.dump" > "$work/shift.log" 2>&1 \
  || { tail -n 20 "$work/shift.log" >&2; echo "scan-shift $level: simulation failed" >&2; }
echo "scan-shift $level: shifted $cycles cycles in $(( $(date +%s) - built )) s"

# JUDGE
python3 "$here/scan_check.py" judge --level "$level" --chains "$work/chains.txt" --count $chains \
  --dump "$work/shift.dump" | tee "$work/result.log"

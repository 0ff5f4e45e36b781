#!/bin/bash
set -u -o pipefail

# FORM is "source" (Icarus reads the RTL files) or "elaborated" (Icarus reads the RTL as Yosys elaborates it).
if [ $# -lt 3 ]; then
  echo "usage: reset_sim.sh LEVEL WORK FORM [RTL_FILE=REPLACEMENT]" >&2
  exit 2
fi
level=$1
work=$(realpath -m -s "$2")
form=$3
replace=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "reset-sim $level: $*" >&2
  echo "reset-sim $level: 0 passed, 1 failed" >&2
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ "$form" = elaborated ] && { command -v yosys > /dev/null || fail "yosys not found"; }

case $level in
  ufd_engine) design=designs/ufd_engine.json; defines="-DRESET_ENGINE" ;;
  warta_ufd)  design=design.json; defines="" ;;
  *)          fail "unknown level" ;;
esac

# RTL FILES
files=$(cd "$root" && python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $design) \
  || fail "cannot read $design"
if [ -n "$replace" ]; then
  original=${replace%%=*}
  copy=$(realpath -m -s "${replace#*=}")
  case " $files " in
    *" $original "*) files=$(echo " $files " | sed "s# $original # $copy #") ;;
    *) fail "$original is not in $design" ;;
  esac
fi
models="rtl/models/fakeram7_256x32.sv rtl/models/fakeregfile_128x64.sv $here/icg_model.v"

rm -rf "$work"
mkdir -p "$work"
cd "$root"

# COMPILE
start=$(date +%s)
case $form in
  source)
    sources="$files"
    ;;
  elaborated)
    ELABORATE_TOP=$level ELABORATE_FILES="$files" ELABORATE_MODELS="$models" ELABORATE_OUT="$work/$level.v" \
      yosys -q -l "$work/elaborate.log" -c "$here/elaborate.tcl" > /dev/null 2>&1 \
      || { grep -E 'ERROR|error' "$work/elaborate.log" | head -n 20 >&2; fail "Yosys elaboration failed"; }
    sources="$work/$level.v"
    ;;
  *)
    fail "unknown form $form"
    ;;
esac

iverilog -g2012 $defines -s reset_tb -o "$work/reset.vvp" $sources $models "$here/reset_tb.sv" \
  > "$work/compile.log" 2>&1
status=$?

# Icarus makes a process sensitive to a whole vector where it cannot follow a constant select, which costs time only.
grep -E ': (error|sorry|assert)|Abort' "$work/compile.log" | grep -v 'constant selects in always_' > "$work/errors.log"
if [ $status -ne 0 ] || [ -s "$work/errors.log" ]; then
  head -n 40 "$work/errors.log" >&2
  fail "Icarus cannot compile the $form RTL ($(wc -l < "$work/errors.log") messages, see $work/errors.log)"
fi
compiled=$(date +%s)
echo "reset-sim $level: $form RTL compiled in $((compiled - start)) s"

# SIMULATE
(cd "$work" && timeout 1200 vvp -n reset.vvp > reset.log 2>&1) || echo "reset-sim $level: vvp stopped abnormally" >&2
grep -v -E '^(VCD|.*\$finish called)' "$work/reset.log"
echo "reset-sim $level: simulated in $(( $(date +%s) - compiled )) s"
grep -q -E "^reset-sim $level: [0-9]+ passed, 0 failed$" "$work/reset.log"

#!/bin/bash
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "RESET FAIL: usage: reset_check.sh LABEL OUT_DIR DESIGN_AND_MODEL_FILES..."
  exit 1
fi
label=$1
out=$2
shift 2
here=$(dirname "$0")

fail() {
  echo "RESET FAIL $label: $*"
  exit 1
}

# INPUTS
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ $# -gt 0 ] || fail "no design files given"
for file in "$@"; do
  [ -s "$file" ] || fail "missing input $file"
done

# SIMULATION
rm -rf "$out"
mkdir -p "$out"
iverilog -g2012 -s reset_tb -o "$out/sim.vvp" "$here/reset_tb.sv" "$here/cell_models.v" "$@" \
  > "$out/compile.log" 2>&1 || fail "iverilog failed, see $out/compile.log"
vvp -n "$out/sim.vvp" "+label=$label" > "$out/sim.log" 2>&1 || fail "vvp failed, see $out/sim.log"

# VERDICT
verdict=$(grep -E "^RESET (PASS|FAIL) " "$out/sim.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict in $out/sim.log"
echo "$verdict"
[[ $verdict == "RESET PASS "* ]]

#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/bench/pair
ram=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_256x128.v
test -f "$ram"
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# The kit's RAM model ORs each write into the old word, so memories start from zero.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --x-initial 0 --x-assign 0 -j 4 --Mdir "$out/obj" --top-module dm_pair_tb -o pair \
  tests/models/icg_model.sv "$ram" "${rtl[@]}" tb/dm_pair_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "run_pair: build failed"; exit 1; }

status=0
for rule in 1 0; do
  log="$out/rule$rule.log"
  "$out/obj/pair" +rule=$rule +period_ns=0.941 +verilator+error+limit+100 > "$log" 2>&1 || true
  grep -v '^- ' "$log" | grep -v '^$' | tail -4
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ "$verdict" != "BENCH PASS" ] || grep -q '%Error' "$log"; then
    echo "run_pair: rule=$rule failed, see $log"
    status=1
  fi
done
exit $status

#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 30 "$out/$name.log"
    echo "FAIL $name ($((SECONDS - start)) s), log in $out/$name.log"
  fi
}

# The committed cases must be what the generator writes now.
cases_current() {
  rm -rf "$out/cases"
  python3 model/gen_cases.py --out "$out/cases"
  diff -r tests/cases "$out/cases"
}

# The grades' design descriptions must be what their generator writes now.
designs_current() {
  rm -rf "$out/designs"
  python3 scripts/grade_design.py --out "$out/designs"
  diff -r designs "$out/designs"
}

signoff_function() {
  signoff run signoff/dm_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/function"
}

# The g1125 grade's design description, with the bench at its period.
signoff_function_g1125() {
  signoff run signoff/dm_top.toml -D grade=g1125 --only lock,design,bench -j 8 --out "$out/function_g1125"
}

# MODEL AND BENCH
step model python3 model/dm_model.py
step cases cases_current
step designs designs_current
step function signoff_function
step function_g1125 signoff_function_g1125
step pair tests/run_pair.sh
step random_start tests/run_random_start.sh

# FLOW THROUGH PLACEMENT
step flow make place
step floorplan make check_floorplan test_check_floorplan
step early make early

# PROJECT CHECKS
step reset make check-reset-rtl check-reset-gates
step scan make check-scan
step vt make check-vt check-cells
step check_tests make check-tests

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }

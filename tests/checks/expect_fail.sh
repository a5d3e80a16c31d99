#!/bin/bash
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: expect_fail.sh NAME PATTERN COMMAND..."
  exit 2
fi
name=$1
pattern=$2
shift 2

output=$("$@" 2>&1)
status=$?
verdict=$(grep -E "$pattern" <<< "$output" | tail -n 1)
if [ $status -ne 0 ] && [ -n "$verdict" ]; then
  echo "TEST PASS $name: $verdict"
else
  tail -n 5 <<< "$output"
  echo "TEST FAIL $name: the check exited with $status and printed no line matching '$pattern'"
  exit 1
fi

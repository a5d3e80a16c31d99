#!/usr/bin/env bash
set -u -o pipefail
db=$1
work=${BUILD:-build/flow}/test_check_floorplan
openroad=${OPENROAD:-openroad}
mkdir -p "$work"
passed=0
failed=0

# GOOD SETTINGS
if DB=$db SETTINGS=flow/settings.tcl $openroad -no_init -exit scripts/check_floorplan.tcl > "$work/good.log" 2>&1; then
  echo "PASS flow settings are accepted"
  passed=$((passed + 1))
else
  echo "FAIL flow settings are refused (see $work/good.log)"
  failed=$((failed + 1))
fi

# MOVED PIN
# A copy of the settings puts the index pins on the east edge, which the
# check must refuse by name.
sed -e 's/^\(  west  *\){idx_\*}/\1{}/' -e 's/^\(  east  *\){amp_\*}/\1{amp_* idx_*}/' flow/settings.tcl > "$work/moved_pin.tcl"
if cmp -s flow/settings.tcl "$work/moved_pin.tcl"; then
  echo "FAIL the settings copy did not move the index pins"
  failed=$((failed + 1))
elif DB=$db SETTINGS=$work/moved_pin.tcl $openroad -no_init -exit scripts/check_floorplan.tcl > "$work/moved_pin.log" 2>&1; then
  echo "FAIL a settings copy with idx_* on the east edge is accepted"
  failed=$((failed + 1))
elif grep -q '^FAIL settings/side/idx_\*' "$work/moved_pin.log"; then
  echo "PASS a settings copy with idx_* on the east edge is refused"
  passed=$((passed + 1))
else
  echo "FAIL the check stopped without naming the moved pin (see $work/moved_pin.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

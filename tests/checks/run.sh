#!/bin/bash
set -uo pipefail

: "${CHECKS:?}" "${FLOW_BUILD:?}" "${DATABASE:?}" "${OPENROAD:=openroad}"
export OPENROAD
here=$(dirname "$0")
checks=scripts/checks
out=$CHECKS/tests
models=("$CHECKS/models/fakeram_256x128.v" "$CHECKS/models/liberty_cells.v")
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
rm -rf "$out"
mkdir -p "$out"
failed=0

# RESET, RTL WITHOUT RING RESET
mapfile -t copies < <("$here/tie_ring_reset.sh" "$out/rtl" "${rtl[@]}")
"$here/expect_fail.sh" reset-rtl "^RESET FAIL .*unknown output samples" \
  "$checks/reset_check.sh" rtl-without-ring-reset "$out/reset_rtl" "${models[0]}" "${copies[@]}" || failed=$((failed + 1))

# RESET, SYNTHESIZED NETLIST WITHOUT RING RESET
mapfile -t copies < <("$here/tie_ring_reset.sh" "$out/synth" "$FLOW_BUILD/synth/dm_top.synth.v")
"$here/expect_fail.sh" reset-gates "^RESET FAIL .*unknown output samples" \
  "$checks/reset_check.sh" synthesized-without-ring-reset "$out/reset_synth" "${models[@]}" "${copies[@]}" || failed=$((failed + 1))

# VT MIX, TOO MUCH SLVT
mkdir -p "$out/vt"
"$here/expect_fail.sh" vt "^VT FAIL .*SLVT 2 \(40\.0%\)" \
  env LABEL=vt_slvt_heavy DESIGN="$here/vt_slvt_heavy.v" TOP=vt_slvt_heavy PLATFORM="$FLOW_BUILD/platform.tcl" \
  "$OPENROAD" -no_init -exit "$checks/vt_mix.tcl" || failed=$((failed + 1))

# CELL COUNTS, A LANE WITHOUT ITS SRAM
"$here/expect_fail.sh" cells "^CELLS FAIL: .*lane\[5\]\.u_ram holds 0 SRAMs" \
  env TOP=cells_lane_without_ram "$checks/cell_counts.py" "$here/cells_lane_without_ram.v" "$here/cells_lane_without_ram.v" \
  "$FLOW_BUILD/platform.tcl" "$out/cells" || failed=$((failed + 1))

# SCAN, ONE LINK OF CHAIN 3 CUT
mkdir -p "$out/scan"
DB=$DATABASE OUT=$out/scan "$OPENROAD" -no_init -exit "$checks/scan_netlist.tcl" > "$out/scan/write.log" 2>&1
"$here/cut_scan_link.py" "$out/scan/dm_top.v" "$out/scan/chains.txt" 3 "$out/scan/cut/dm_top.v" > /dev/null
"$here/expect_fail.sh" scan "^SCAN FAIL: wrong chains: 3;" \
  "$checks/scan_check.py" "$out/scan/chains.txt" "$out/scan/sim" "${models[@]}" "$out/scan/cut/dm_top.v" || failed=$((failed + 1))

# SKEW, DATABASE WITHOUT A CLOCK TREE
"$here/expect_fail.sh" skew "no clock tree" \
  "$checks/clock_skew.py" "$FLOW_BUILD/place/dm_top.odb" "$FLOW_BUILD" "$out/skew" || failed=$((failed + 1))

# SKEW, ROUTED DATABASE WITHOUT ITS SPEF
"$here/expect_fail.sh" skew-spef "^SKEW FAIL: missing input .*missing\.spef" \
  "$checks/clock_skew.py" "$FLOW_BUILD/place/dm_top.odb" "$FLOW_BUILD" "$out/skew_spef" "$out/missing.spef" || failed=$((failed + 1))

# VIEW DIGEST, DATES AGAINST CONTENT
# Views written here: the digest must ignore a new date and see a changed
# coordinate or capacitance, and refuse a cut-off stream.
python3 "$here/view_digest_test.py" || failed=$((failed + 1))

if [ $failed -ne 0 ]; then
  echo "CHECK TESTS FAIL: $failed of 8 checks did not fail on their bad input"
  exit 1
fi
echo "CHECK TESTS PASS: all 7 checks failed on their bad input, and the view digest passed its test (8 of 8)"

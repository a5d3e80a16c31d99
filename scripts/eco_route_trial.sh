#!/usr/bin/env bash
# Runs the hold ECO stage with the incremental detailed route
# (ECO_ROUTE=incremental in flow/eco.tcl) on a copy of a routed build, beside
# the flow, so that its time and its router markers can be set against the
# flow's full route of the same database.
#
#   scripts/eco_route_trial.sh FROM_BUILD SCRATCH [THREADS [MINUTES]]
#
# FROM_BUILD holds platform.tcl and detail_route/dm_top.{odb,spef} (for
# example build/flow). SCRATCH is emptied first. The stage's log is
# SCRATCH/eco/eco.log; the run stops after MINUTES (default 60) and then
# fails, as it does on any error of the stage.
set -euo pipefail
from=${1:?FROM_BUILD}
scratch=${2:?SCRATCH}
threads=${3:-8}
minutes=${4:-60}
for file in platform.tcl detail_route/dm_top.odb detail_route/dm_top.spef; do
  test -f "$from/$file" || { echo "eco_route_trial: missing $from/$file"; exit 1; }
done
rm -rf "$scratch"
mkdir -p "$scratch/detail_route" "$scratch/eco"
cp "$from/platform.tcl" "$scratch/"
cp "$from/detail_route/dm_top.odb" "$from/detail_route/dm_top.spef" "$scratch/detail_route/"
start=$SECONDS
status=0
BUILD=$scratch ECO_ROUTE=incremental DM_GRADE=${DM_GRADE:-base} timeout "${minutes}m" \
  openroad -no_init -threads "$threads" -exit flow/eco.tcl > "$scratch/eco/eco.log" 2>&1 || status=$?
grep -E 'route mode|DRT-0199|router violations' "$scratch/eco/eco.log" || true
echo "eco_route_trial: exit status $status after $(( (SECONDS - start) / 60 )) minutes"
exit $status

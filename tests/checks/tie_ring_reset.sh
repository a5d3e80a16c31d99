#!/bin/bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tie_ring_reset.sh OUT_DIR FILE..." >&2
  exit 2
fi
out=$1
shift
connection='(\.[A-Za-z_][A-Za-z0-9_]*\s*)\(\s*ring_rst_n\s*\)'

# Every instance connection of ring_rst_n is tied high, so the ring side
# never sees its reset.
rm -rf "$out"
mkdir -p "$out"
tied=0
for file in "$@"; do
  tied=$((tied + $(grep -cE "$connection" "$file" || true)))
  sed -E "s/$connection/\1(1'b1)/g" "$file" > "$out/$(basename "$file")"
  echo "$out/$(basename "$file")"
done
if [ "$tied" -eq 0 ]; then
  echo "tie_ring_reset.sh: no connection of ring_rst_n found" >&2
  exit 1
fi

#!/bin/sh
# Crossing bounds of the implementation and the two mode constraints
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/constraints}
mkdir -p "$out"

tclsh "$root/tests/unit/constraints/crossing_bounds.tcl" \
  "$root/constraints/typhoon_dpd.sdc" "$root/constraints/wideband.sdc" "$root/constraints/narrowband.sdc" \
  > "$out/crossing_bounds.log" 2>&1 || { cat "$out/crossing_bounds.log"; exit 1; }
cat "$out/crossing_bounds.log"
grep -q '^PASS crossing bounds' "$out/crossing_bounds.log"

#!/bin/sh
# Build and run the control unit benches with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit/control}
status=0

run() {
  bench=$1
  shift
  mkdir -p "$out/$bench"
  verilator --binary --timing -j 2 -Wno-fatal --top-module "$bench" \
    -Mdir "$out/$bench" -o "$bench" \
    "$root/tests/unit/control/$bench.sv" "$@" > "$out/$bench/build.log" 2>&1 || {
    echo "FAIL $bench: build, see $out/$bench/build.log"
    status=1
    return
  }
  "$out/$bench/$bench" || status=1
}

run frame_counter_tb "$root/rtl/frame_counter.sv"
run bank_control_tb "$root/rtl/bank_control.sv"
run adapt_control_tb "$root/rtl/adapt_control.sv" "$root/rtl/clock_hold.sv"

# core_handshake: its misses must be exactly those listed
listed=$(sed -n 's/^\([a-z_][a-z_0-9]*\) .*/\1/p' "$root/tests/unit/control/listed_misses.txt" | sort)
[ -n "$listed" ] || { echo "FAIL core_handshake_tb: no names read from listed_misses.txt"; status=1; }
run core_handshake_tb "$root/rtl/core_handshake.sv" "$root/rtl/sync_bit.sv" > "$out/core_handshake.log" 2>&1
cat "$out/core_handshake.log"
grep -q '^PASS core_handshake$' "$out/core_handshake.log" || { echo "FAIL core_handshake_tb"; status=1; }
seen=$(sed -n 's/^MISS \([a-z_0-9]*\):.*/\1/p' "$out/core_handshake.log" | sort -u)
if [ "$seen" != "$listed" ]; then
  echo "FAIL core_handshake_tb: misses seen '$seen', listed '$listed'"
  status=1
else
  echo "core_handshake_tb: listed misses seen: $seen"
fi

# The mutant of the sign-off's mutant check that the top-level bench leaves:
# armed inverted. The bench must fail on it.
mkdir -p "$out/mutant"
python3 "$root/tests/unit/control/mutate_handshake.py" "$root/rtl/core_handshake.sv" \
  "$out/mutant/core_handshake.sv" || status=1
mutant_status=0
verilator --binary --timing -j 2 -Wno-fatal --top-module core_handshake_tb -Mdir "$out/mutant/obj" -o tb \
  "$root/tests/unit/control/core_handshake_tb.sv" "$out/mutant/core_handshake.sv" "$root/rtl/sync_bit.sv" \
  > "$out/mutant/build.log" 2>&1 || { echo "FAIL core_handshake mutant: build, see $out/mutant/build.log"; status=1; }
if [ -x "$out/mutant/obj/tb" ]; then
  "$out/mutant/obj/tb" > "$out/mutant/run.log" 2>&1 && mutant_status=1
  if [ $mutant_status -eq 0 ] && grep -q '^ERROR ' "$out/mutant/run.log"; then
    echo "core_handshake_tb: armed-inverted mutant caught ($(grep -c '^ERROR ' "$out/mutant/run.log") errors)"
  else
    echo "FAIL core_handshake_tb: armed-inverted mutant not caught, see $out/mutant/run.log"
    status=1
  fi
fi
exit $status

#!/bin/sh
# Builds the whole block with the directed bench and runs the CFR saturation and both-resets cases
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/block}
mkdir -p "$out"

files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Flops start from random values, so a missing reset shows as a wrong bit.
# --x-initial-edge gives the resets held low from time 0 their falling edge,
# without which no asynchronous clear would act at power-up. It also fires one
# rising edge of every clock at time 0, after which an unreset flop is still
# random, so the power-up run is repeated over twelve seeds.
cd "$root"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --x-initial-edge -DFUNCTIONAL -Irtl \
  --top-module block_tb -Mdir "$out/obj" -o block_tb \
  tests/unit/clocks/cells/*.sv macros/*.sv $files tests/unit/block/block_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

runs="cfr_wrap:1 resets:1 resets:2 resets:3 resets:4"
for seed in 5 6 7 8 9 10 11 12 13 14 15 16; do
  runs="$runs power_up:$seed"
done

failed=0
count=0
for run in $runs; do
  set -- $(echo "$run" | tr ':' ' ')
  count=$((count + 1))
  log="$out/$1_seed$2.log"
  "$out/obj/block_tb" +test="$1" +verilator+rand+reset+2 +verilator+seed+"$2" > "$log" 2>&1 || true
  if grep -q "^BLOCK PASS $1\$" "$log" && ! grep -q "BLOCK FAIL" "$log"; then
    echo "$1 seed $2: pass"
  else
    echo "$1 seed $2: FAIL"
    grep -v '^- ' "$log" | tail -12
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL block: $failed runs"
  exit 1
fi
echo "PASS block: $count runs"

#!/bin/sh
# Build and run the clip and predistorter bench with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit/main_path}
bench=main_path_tb
cycles=3000

mkdir -p "$out"
python3 "$root/tests/unit/main_path/make_vectors.py" "$out/vectors" --cycles $cycles "$@"

verilator --binary --timing -j 2 -Wno-fatal --top-module $bench \
  -Mdir "$out/obj" -o $bench \
  "$root/tests/unit/main_path/$bench.sv" \
  "$root/rtl/clip_stage.sv" "$root/rtl/recip_sqrt.sv" "$root/rtl/recip_sqrt_table.sv" \
  "$root/rtl/dpd.sv" "$root/rtl/dpd_tap.sv" "$root/rtl/carry_save_compressor.sv" "$root/rtl/gain_table_ram.sv" \
  "$root/macros/fakeregfile_128x64.sv" "$root/rtl/clock_gate.sv" "$root/tests/unit/clocks/cells/ICGx1_ASAP7_75t_SL.sv" \
  > "$out/build.log" 2>&1 || {
  echo "FAIL $bench: build, see $out/build.log"
  exit 1
}

"$out/obj/$bench" +vectors="$out/vectors" +cycles=$cycles

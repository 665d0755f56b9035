#!/bin/sh
# Build and run the feedback, capture and correlator unit benches with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/adapt
out=${OUT:-$root/build/unit/adapt}
status=0

# The bench's exit code decides, the log only shows its PASS or FAIL lines.
simulate() {
  log=$1
  shift
  if ! "$@" > "$log" 2>&1; then
    status=1
  fi
  grep -E "PASS|FAIL|Fatal" "$log" || true
}

build() {
  bench=$1
  shift
  mkdir -p "$out/$bench"
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --top-module "$bench" \
    -Mdir "$out/$bench" -o "$bench" "$here/$bench.sv" "$@" > "$out/$bench/build.log" 2>&1 || {
    echo "FAIL $bench: build, see $out/$bench/build.log"
    status=1
    return 1
  }
}

# feedback FIFO at two clk_orx phases
if build orx_fifo_tb "$root/rtl/orx_fifo.sv" "$root/rtl/cfr_multiply.sv" "$root/rtl/carry_save_compressor.sv" \
  "$root/rtl/sync_bit.sv"; then
  for phase in 0.37 1.61; do
    simulate "$out/orx_fifo_tb/run_$phase.log" "$out/orx_fifo_tb/orx_fifo_tb" +phase=$phase
  done
fi

# capture and correlator against model/correlator.py
if build correlator_tb "$root/rtl/capture.sv" "$root/rtl/capture_ram.sv" \
    "$root/rtl/correlator.sv" "$root/rtl/correlator_magnitude.sv" "$root/rtl/correlator_basis.sv" \
    "$root/rtl/correlator_select.sv" "$root/rtl/correlator_mac.sv" \
    "$root/rtl/correlator_accumulate.sv" "$root/rtl/correlator_multiply.sv" "$root/rtl/carry_save_compressor.sv" \
    "$root/rtl/correlator_round.sv" "$root/rtl/recip_sqrt.sv" "$root/rtl/recip_sqrt_table.sv" \
    "$root/rtl/gram_ram.sv" "$root/macros/fakeram7_256x32.sv" "$root/macros/fakeram_256x128.sv" \
    "$root/rtl/clock_gate.sv" "$root/tests/unit/clocks/cells/ICGx1_ASAP7_75t_SL.sv"; then
  # full-scale random feedback saturates the higher orders, 0.7 of full scale does not
  for vectors in "full 1 37 32767" "moderate 2 0 23000"; do
    set -- $vectors
    plusargs=$(python3 "$here/make_vectors.py" "$out/vectors_$1" "$2" "$3" "$4")
    simulate "$out/correlator_tb/run_$1.log" "$out/correlator_tb/correlator_tb" $plusargs
  done
fi

# recip_sqrt mutant of pair 10 against the original
OUT=$out sh "$here/recip_sqrt_pair.sh" || status=1

exit $status

#!/bin/sh
# Builds the solver unit testbench with Verilator and runs it on fresh model vectors.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${SOLVER_WORK:-$root/build/solver/unit}
mkdir -p "$work"
yosys -q -l "$work/constant_bits.log" -p "read_slang --top solver_multiplier $root/rtl/solver_multiplier.sv \
  $root/rtl/carry_save_compressor.sv; script $here/constant_bits.ys" > /dev/null
yosys -q -l "$work/err_saturate_idle.log" -p "read_slang --top err_saturate_idle_check $here/err_saturate_idle_check.sv \
  $root/rtl/solver.sv $root/rtl/solver_lane.sv $root/rtl/solver_multiplier.sv $root/rtl/carry_save_compressor.sv \
  $root/rtl/divider.sv; script $here/err_saturate_idle.ys" > /dev/null
SOLVER_WORK=$work sh "$here/issued_job_idle.sh"
python3 "$here/vectors.py" "$work/vectors"
verilator --binary -j 2 --timescale 1ns/1ps --top-module tb_solver -Mdir "$work/obj" -o tb_solver \
  "$root/rtl/solver_multiplier.sv" "$root/rtl/carry_save_compressor.sv" "$root/rtl/solver_lane.sv" "$root/rtl/divider.sv" \
  "$root/rtl/solver.sv" "$here/tb_solver.sv" > "$work/build.log"
"$work/obj/tb_solver" +vectors="$work/vectors" | tee "$work/run.log"
grep -q "SOLVER UNIT PASS" "$work/run.log"

# Job-count checks on mutated copies: the bench must fail when abort keeps
# the count, and it passes with the sign-off's issued_job survivor, which no
# case tells apart while the idle invariant holds.
for mutant in abort_keeps_count issued_job; do
  mkdir -p "$work/$mutant"
  python3 "$here/mutate_solver.py" "$mutant" "$root/rtl/solver.sv" "$work/$mutant/solver.sv"
  verilator --binary -j 2 --timescale 1ns/1ps --top-module tb_solver -Mdir "$work/$mutant/obj" -o tb_solver \
    "$root/rtl/solver_multiplier.sv" "$root/rtl/carry_save_compressor.sv" "$root/rtl/solver_lane.sv" \
    "$root/rtl/divider.sv" "$work/$mutant/solver.sv" "$here/tb_solver.sv" > "$work/$mutant/build.log"
  "$work/$mutant/obj/tb_solver" +vectors="$work/vectors" > "$work/$mutant/run.log"
done
grep -q "SOLVER UNIT FAIL" "$work/abort_keeps_count/run.log"
grep -q "idle cycles with a job count" "$work/abort_keeps_count/run.log"
echo "solver unit: abort_keeps_count caught: $(grep 'idle cycles with a job count' "$work/abort_keeps_count/run.log")"
grep -q "SOLVER UNIT PASS" "$work/issued_job/run.log"
echo "solver unit: issued_job survivor passes the bench (not told apart)"

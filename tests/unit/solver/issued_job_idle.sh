#!/bin/sh
# Proof that the issued_job mutant changes no output of the solver
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${SOLVER_WORK:-$root/build/solver/unit}/issued_job_idle
mkdir -p "$work"

# The checker copies the update of the count, so stop if the RTL has moved.
for line in "    end else if (abort || (start && state == S_IDLE)) begin" \
  "      outstanding <= outstanding + 8'(issued_job) + 8'(direct_valid) - 8'(result_valid);" \
  "      issued_job  <= issue && issue_last;"; do
  if [ "$(grep -cxF -- "$line" "$root/rtl/solver.sv")" != 1 ]; then
    echo "FAIL issued_job idle: rtl/solver.sv no longer has: $line"
    exit 1
  fi
done
python3 "$here/mutate_solver.py" abort_keeps_count "$root/rtl/solver.sv" "$work/abort_keeps_count.sv"

# one proof on one copy of solver.sv
prove() {
  name=$1
  solver=$2
  timeout 600 yosys -q -l "$work/$name.log" -p "read_slang --top issued_job_idle $here/issued_job_idle.sv \
    $solver $root/rtl/solver_lane.sv $root/rtl/solver_multiplier.sv $root/rtl/carry_save_compressor.sv \
    $root/rtl/divider.sv; script $here/issued_job_idle.ys" > "$work/$name.out" 2>&1
}

start=$(date +%s)
if prove rtl "$root/rtl/solver.sv" && grep -q "Induction step proven: SUCCESS!" "$work/rtl.log"; then
  echo "PASS issued_job idle: start in idle finds the job count clear ($(( $(date +%s) - start )) s)"
else
  echo "FAIL issued_job idle: see $work/rtl.log"
  exit 1
fi

# The same proof must fail on the copy in which abort keeps the count. A
# timeout or a read error is no failed proof, so the log must show one.
if prove abort_keeps_count "$work/abort_keeps_count.sv"; then
  echo "FAIL issued_job idle: the proof passes with abort_keeps_count"
  exit 1
fi
if ! grep -qE "proof failed|model found for base case: FAIL" "$work/abort_keeps_count.log"; then
  echo "FAIL issued_job idle: abort_keeps_count did not run to a failed proof, see $work/abort_keeps_count.log"
  exit 1
fi
echo "PASS issued_job idle: the proof fails with abort_keeps_count"

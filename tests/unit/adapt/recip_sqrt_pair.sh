#!/bin/sh
# Proves that recip_sqrt pair 10 stuck at 0 in first_set changes no correlator
# basis term. MUTANT_PAIR=4 puts the mutant on pair 4 instead, which does change
# them, and the check must then fail.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit/adapt}/recip_sqrt_pair
pair=${MUTANT_PAIR:-10}
case $pair in
  [0-9] | 1[0-4]) ;;
  *) echo "FAIL recip_sqrt pair: MUTANT_PAIR must be 0 to 14"; exit 1 ;;
esac
mkdir -p "$out"
cd "$root"

original="first_set[j] = pair_set[j] & ((pair_set & 16'((1 << j) - 1)) == 16'd0);"
first="first_set[j] = pair_set[j] \& 1'(j != $pair) \& ((pair_set \& 16'((1 << j) - 1)) == 16'd0);"
lower="first_set[j] = pair_set[j] \& ((pair_set \& ~16'(1 << $pair) \& 16'((1 << j) - 1)) == 16'd0);"
both="first_set[j] = pair_set[j] \& 1'(j != $pair) \& ((pair_set \& ~16'(1 << $pair) \& 16'((1 << j) - 1)) == 16'd0);"
pattern=$(printf '%s' "$original" | sed 's/[][\.*^$&/]/\\&/g')

# one step for one reading, in the reading's own folder
prove() {
  reading=$1
  step=$2
  work=$out/$reading
  mkdir -p "$work"
  eval "line=\$$reading"

  # mutated copies, renamed so that they sit beside the originals
  sed -e "s/^module recip_sqrt (/module recip_sqrt_mutant (/" -e "s/$pattern/$line/" \
    rtl/recip_sqrt.sv > "$work/recip_sqrt_mutant.sv"
  sed -e "s/^module correlator_magnitude (/module correlator_magnitude_mutant (/" \
    -e "s/^  recip_sqrt u_recip_sqrt (/  recip_sqrt_mutant u_recip_sqrt (/" \
    rtl/correlator_magnitude.sv > "$work/correlator_magnitude_mutant.sv"
  changed=$(diff rtl/recip_sqrt.sv "$work/recip_sqrt_mutant.sv" | grep -c '^>' || true)
  renamed=$(diff rtl/correlator_magnitude.sv "$work/correlator_magnitude_mutant.sv" | grep -c '^>' || true)
  if [ "$changed" != 2 ] || [ "$renamed" != 2 ]; then
    echo "FAIL recip_sqrt pair $pair $reading: the substitution no longer matches rtl/recip_sqrt.sv"
    return 1
  fi

  start=$(date +%s)
  if timeout 300 yosys -q -l "$work/$step.log" -p "read_slang --top recip_sqrt_pair_check \
      --top recip_sqrt_pair_root_check tests/unit/adapt/recip_sqrt_pair_check.sv \
      $work/recip_sqrt_mutant.sv $work/correlator_magnitude_mutant.sv rtl/correlator_magnitude.sv \
      rtl/correlator_basis.sv rtl/correlator_multiply.sv rtl/carry_save_compressor.sv \
      rtl/correlator_round.sv rtl/recip_sqrt.sv rtl/recip_sqrt_table.sv; \
      script tests/unit/adapt/recip_sqrt_pair_$step.ys" > "$work/$step.out" 2>&1; then
    echo "PASS recip_sqrt pair $pair $reading $step ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL recip_sqrt pair $pair $reading $step: see $work/$step.log"
    return 1
  fi
}

# Root and level for each reading. The basis step cuts both levels, so it
# does not depend on the reading and runs once.
status=0
prove first level &
job=$!
prove lower level || status=1
wait $job || status=1
prove both level &
job=$!
prove first basis || status=1
wait $job || status=1

exit $status

#!/bin/sh
# Build and run the gated-versus-free bench and its three mutants with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/gating
out=${OUT:-$root/build/unit/gating}
jobs=${JOBS:-2}
status=0

# Each mutant is a copy of rtl/ with one edit. A copy that the edit leaves
# unchanged fails here, so a renamed line can't turn into a silent pass.
mutate() {
  name=$1
  file=$2
  edit=$3
  rm -rf "$out/$name/rtl"
  mkdir -p "$out/$name/rtl"
  cp "$root"/rtl/*.sv "$out/$name/rtl/"
  sed "$edit" "$root/rtl/$file" > "$out/$name/rtl/$file"
  if cmp -s "$root/rtl/$file" "$out/$name/rtl/$file"; then
    echo "FAIL gating mutant $name: the edit does not apply to rtl/$file"
    return 1
  fi
}

# The mutants that fail within a few thousand cycles are compiled without
# optimization, which halves their build.
build() {
  name=$1
  level=$2
  rm -rf "$out/$name/obj"
  verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal --top-module gating_tb \
    -MAKEFLAGS "OPT_FAST=-O$level OPT_SLOW=-O0 OPT_GLOBAL=-O$level" -Mdir "$out/$name/obj" -o gating_tb \
    "$here/gating_tb.sv" "$out/$name"/rtl/*.sv "$root"/macros/*.sv "$root"/tests/unit/clocks/cells/*.sv \
    > "$out/$name/build.log" 2>&1
}

mkdir -p "$out/design/rtl"
rm -f "$out"/design/rtl/*.sv
cp "$root"/rtl/*.sv "$out/design/rtl/"
mutate hold_1 clock_hold.sv 's/parameter int HOLD = [0-9][0-9]*/parameter int HOLD = 1/' || status=1
mutate hold_32 clock_hold.sv 's/parameter int HOLD = [0-9][0-9]*/parameter int HOLD = 32/' || status=1
mutate solver_open typhoon_dpd.sv 's/\(\.enable *\)(solver_clock_on)/\1(1'"'"'b1)/' || status=1

# builds, at most $jobs at a time
running=0
pids=""
for entry in design:1 hold_32:1 hold_1:0 solver_open:0; do
  name=${entry%%:*}
  build $name ${entry#*:} &
  pids="$pids $!:$name"
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    for job in $pids; do
      wait "${job%%:*}" || { echo "FAIL gating ${job#*:}: build, see $out/${job#*:}/build.log"; status=1; }
    done
    running=0
    pids=""
  fi
done
for job in $pids; do
  wait "${job%%:*}" || { echo "FAIL gating ${job#*:}: build, see $out/${job#*:}/build.log"; status=1; }
done

# The bench reads tests/cases/sine.hex from the project root.
simulate() {
  name=$1
  shift
  rm -f "$out/$name/run.log"
  if [ ! -x "$out/$name/obj/gating_tb" ]; then
    echo "FAIL gating $name: no program to run"
    return 2
  fi
  (cd "$root" && timeout 600 "$out/$name/obj/gating_tb" "$@") > "$out/$name/run.log" 2>&1
}

# gated design against its free-running copy
design_status=0
simulate design || design_status=$?
if [ $design_status -eq 2 ]; then
  status=1
elif [ $design_status -eq 0 ] && grep -q "^PASS gating$" "$out/design/run.log" \
    && ! grep -q "FAIL" "$out/design/run.log"; then
  grep -E "^\[|^gating:" "$out/design/run.log" || true
  echo "PASS gating: gated and free-running copies agree, see $out/design/run.log"
else
  grep -E "^\[|^gating:|FAIL" "$out/design/run.log" | head -40 || true
  echo "FAIL gating: see $out/design/run.log"
  status=1
fi

# Each mutant must fail, and on the check that it is there for.
expect_caught() {
  name=$1
  pattern=$2
  shift 2
  mutant_status=0
  simulate $name "$@" || mutant_status=$?
  if [ $mutant_status -eq 2 ]; then
    status=1
  elif [ $mutant_status -eq 0 ]; then
    echo "FAIL gating mutant $name: the bench passes it"
    status=1
  elif grep -q "^PASS gating" "$out/$name/run.log" || ! grep -q "$pattern" "$out/$name/run.log"; then
    echo "FAIL gating mutant $name: not caught by its check, see $out/$name/run.log"
    status=1
  else
    echo "gating mutant $name caught: $(grep -m1 "$pattern" "$out/$name/run.log")"
  fi
}

# A hold of one edge leaves the capture's failed flag set, which fails the
# next capture, and the port comparison alone must see it.
expect_caught hold_1 "^FAIL .* differs: " +stop_on_error +ports_only

# A hold of 32 cycles stops the divider in a division that an abort left running.
expect_caught hold_32 "^FAIL .*stopped divider state" +stop_on_error

# A solver gate stuck open must fail the first idle window.
expect_caught solver_open "^FAIL .*solver clock of the gated copy ran" +stop_on_error

exit $status

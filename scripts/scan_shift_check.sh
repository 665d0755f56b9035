#!/bin/sh
# Scan shift check of the typhoon_dpd gate netlist given as argument
set -u

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
extra_bits=${SCAN_SHIFT_EXTRA:-100}
time_limit=${SCAN_SHIFT_TIMEOUT:-3600}
case "$extra_bits$time_limit" in
  *[!0-9]*) fail "SCAN_SHIFT_EXTRA and SCAN_SHIFT_TIMEOUT must be whole numbers" ;;
esac
[ "$time_limit" -gt 0 ] || fail "SCAN_SHIFT_TIMEOUT must be above zero"

# Paths are made absolute before the script moves to the repository.
netlist=${1:-}
[ -n "$netlist" ] || fail "no netlist given"
[ -r "$netlist" ] || fail "cannot read the netlist $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
record=${SCAN_CHAINS_RECORD-$(dirname "$netlist")/scan_chains.txt}
out=${SCAN_SHIFT_DIR:-$root/build/scan_shift}
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
rm -f "$out"/trace.log "$out"/compile.log "$out"/run.log "$out"/scan_shift.vvp "$out"/lengths.hex \
  "$out"/parities.hex "$out"/netlist_rvt.v "$out"/seq_delayed.v
cd "$root" || fail "cannot enter $root"
echo "scan_shift: netlist $netlist"

# Tools
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Under Icarus 12 every chain of the kit's flops shifts only X.
iverilog -V 2>&1 | head -n 1 | grep -q 'version 13\.' || fail "$(command -v iverilog) is not Icarus Verilog 13"
vvp -V 2>&1 | head -n 1 | grep -q 'version 13\.' || fail "$(command -v vvp) is not Icarus Verilog 13"

cells="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/empty.v"
for file in $cells; do
  [ -r "$file" ] || fail "cannot read the cell models $file"
done

# Chains from the netlist
if [ -n "$record" ] && [ -r "$record" ]; then
  record_option="--record $record"
else
  record_option=""
  echo "scan_shift: no scan_chains.txt beside the netlist, so the flow's record is not compared"
fi
timeout "$time_limit" python3 scripts/scan_shift.py trace "$netlist" --models $cells macros/*.sv \
  $record_option --lengths "$out/lengths.hex" --parities "$out/parities.hex" \
  --copy "$out/netlist_rvt.v" > "$out/trace.log" 2>&1
status=$?
cat "$out/trace.log"
[ $status -eq 124 ] && fail "the trace timed out after $time_limit s"

# Status 2 is a netlist that traces but is not legal Verilog as written. The
# simulation copy has the offending instances renamed, so the chains are still
# simulated, and the check fails at the end.
illegal=0
[ $status -eq 2 ] && illegal=1
[ $status -ne 0 ] && [ $status -ne 2 ] && fail "the trace ended with status $status"

# Without delays, a flop clocked some buffers further down the tree than its
# neighbour can take the neighbour's new value in the same edge. The scan flops
# in a scratch copy of the kit's models get 50 ps from clock to QN to avoid that.
sequential=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
sed -E '/^module SDFH/,/^endmodule/ s/^(\s*)buf \(QN, int_fwire_IQN\);/\1buf #(0.05) (QN, int_fwire_IQN);/' \
  "$sequential" > "$out/seq_delayed.v" || fail "cannot copy $sequential"
delayed=$(grep -c 'buf #(0.05) (QN, int_fwire_IQN);' "$out/seq_delayed.v")
[ "$delayed" -eq 4 ] || fail "the clock-to-QN delay went into $delayed scan flop models, not 4"
models=$(echo $cells | sed "s|$sequential|$out/seq_delayed.v|")

# Build and run
timeout "$time_limit" iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  tests/scan_shift/scan_shift_tb.sv "$out/netlist_rvt.v" macros/*.sv $models > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -i "error" "$out/compile.log" | head -20
  [ $status -eq 124 ] && fail "iverilog timed out after $time_limit s"
  fail "iverilog could not build the bench (see $out/compile.log)"
fi

start=$(date +%s)
timeout "$time_limit" vvp -n "$out/scan_shift.vvp" +lengths="$out/lengths.hex" \
  +parities="$out/parities.hex" +extra="$extra_bits" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -ne 0 ] && fail "vvp exited with status $status"
echo "scan_shift: simulation took $(( $(date +%s) - start )) s"

# Verdict
python3 scripts/scan_shift.py verdict "$out/run.log" --lengths "$out/lengths.hex" \
  --parities "$out/parities.hex" --extra "$extra_bits" || fail "see the lines above"
[ $illegal -eq 0 ] || fail "the chains shift, but the netlist is not legal Verilog (see the trace)"
echo "scan_shift: PASS"
exit 0

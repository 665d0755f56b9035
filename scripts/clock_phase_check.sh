#!/bin/sh
# Core clock phase check of typhoon_dpd on the RTL, or on the gate netlist given as argument
set -u

fail() {
  echo "clock_phases: FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Paths are made absolute before the script moves to the repository.
netlist=${1:-}
if [ -n "$netlist" ]; then
  [ -r "$netlist" ] || fail "cannot read the netlist $netlist"
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
  # The sequence takes about six minutes on the synthesized netlist and over
  # ten on the final one, under load.
  time_limit=${CLOCK_PHASE_TIMEOUT:-2400}
else
  time_limit=${CLOCK_PHASE_TIMEOUT:-120}
fi
out=${CLOCK_PHASE_DIR:-$root/build/clock_phases}
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.log "$out"/*.vvp
cd "$root" || fail "cannot enter $root"

# Tools
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Design model
# Icarus 13 rejects some of the RTL, so the RTL goes through the yosys front
# end first, as in the four-state check.
if [ -z "$netlist" ]; then
  command -v yosys > /dev/null || fail "yosys not found"
  command -v python3 > /dev/null || fail "python3 not found"
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
  include=$(python3 -c 'import json; print(" ".join("-I " + d for d in json.load(open("design.json"))["inc"]))') \
    || fail "cannot read the include list of design.json"

  timeout "$time_limit" yosys -q -l "$out/elaborate.log" -p "
    read_verilog -sv -lib tests/unit/clocks/cells/*.sv macros/*.sv
    read_slang $include $rtl --top typhoon_dpd
    proc
    bwmuxmap
    write_verilog -noattr $out/typhoon_dpd_rtl.v" > /dev/null 2>&1
  status=$?
  [ $status -eq 124 ] && fail "yosys timed out after $time_limit s"
  [ $status -ne 0 ] && fail "yosys could not elaborate the RTL (see $out/elaborate.log)"

  model="$out/typhoon_dpd_rtl.v macros/*.sv tests/unit/clocks/cells/*.sv"
  echo "clock_phases: RTL of design.json, elaborated by yosys"
else
  cells="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/empty.v"
  for file in $cells; do
    [ -r "$file" ] || fail "cannot read the cell models $file"
  done

  # The kit models cover RVT only, so LVT and SLVT cells take their RVT twins.
  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$out/netlist_rvt.v" \
    || fail "cannot rename the cells of $netlist"
  grep -q '\\u_clock_mux\.u_join ' "$out/netlist_rvt.v" \
    || fail "$netlist has no instance u_clock_mux.u_join to monitor"

  model="$out/netlist_rvt.v macros/*.sv $cells"
  echo "clock_phases: netlist $netlist"
fi

# Build and run
timeout "$time_limit" iverilog -g2012 -o "$out/clock_phases.vvp" -s clock_phase_tb \
  tests/clock_phases/clock_phase_tb.sv tests/unit/clocks/clock_phase_monitor.sv $model \
  > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -i "error" "$out/compile.log" | head -20
  [ $status -eq 124 ] && fail "iverilog timed out after $time_limit s"
  fail "iverilog could not build the bench (see $out/compile.log)"
fi

timeout "$time_limit" vvp -n "$out/clock_phases.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -ne 0 ] && fail "vvp exited with status $status"

# Verdict
unparsed=$(grep -v -e '^clock_phases: ' -e '^clock_phase_tb\.u_monitor' "$out/run.log" | head -5)
[ -n "$unparsed" ] && fail "unparsed simulator output: $unparsed"
[ "$(tail -n 1 "$out/run.log")" = "clock_phases: PASS" ] || fail "see the errors above"
exit 0

# Flat synthesis with clock gating and kept register names
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Memories
# Arrays are mapped to flip-flops word by word straight after proc, so every
# bit keeps its RTL name (delay_i[7][3]). The memory pass would first widen a
# delay line into a few long words and name the flip-flops after those.
# Arrays over SYNTH_MEMORY_MAX_BITS stop the run, since they belong in macros.
yosys proc
memory_collect
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
memory_map

# Coarse generic synthesis
# FSM recoding is left out, so state registers keep their RTL encoding and names.
if { [env_var_exists_and_non_empty SYNTH_HIER_SEPARATOR] } {
  scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
}
synth -flatten -run coarse:fine -nofsm {*}$::env(SYNTH_ARGS)

# Fine generic synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# Register names
# rename and cd are also Tcl commands, so they are passed to Yosys by name.
splitnets
yosys rename -wire t:*DFF*

# Functional clock gates
# The mux and test cells of the RTL are also ICGs, so only the gates that
# clockgate adds are moved from the tied-low SE onto the test port.
set existing_gates [tee -q -s result.string select -list t:ICG*]

# Registers behind a unit gate
# The capture, correlator and solver are gated at the root of their clock, so
# their registers get no second gate: their enables become multiplexers before
# clockgate runs. A gate below the unit gate left those
# registers a gate and its buffers behind the rest of the tree (110 ps in the
# first trial), and each unit is idle most of the time anyway.
foreach gate {u_capture_clock.u_icg u_correlator_clock.u_icg u_solver_clock.u_icg} {
  set count [tee -q -s result.string select -count c:$gate %co:+\[GCLK\] %co:+\[C,CLK\] t:\$_*DFF* %i]
  if { ![regexp {(\d+) objects} $count -> count] || $count == 0 } {
    error "No registers found behind the unit gate $gate"
  }
  puts "Registers behind $gate: $count"
}
yosys select -set unit_flops c:u_capture_clock.u_icg c:u_correlator_clock.u_icg c:u_solver_clock.u_icg \
  %u %u %co:+\[GCLK\] %co:+\[C,CLK\] t:\$_*DFF* %i
dffunmap -ce-only @unit_flops
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE
yosys cd $::env(DESIGN_NAME)
set gate_count 0
foreach gate [tee -q -s result.string select -list t:ICG*] {
  if { [lsearch -exact $existing_gates $gate] >= 0 } {
    continue
  }
  set name [lindex [split $gate /] end]
  connect -port $name SE $::env(CLOCK_GATE_TEST_PORT)
  incr gate_count
}
yosys cd ..
puts "Clock gates added with SE on $::env(CLOCK_GATE_TEST_PORT): $gate_count"

# Latches and flip-flops
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Logic mapping
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc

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
# The capture, correlator and solver are gated at the root of their clock.
# Their registers that share an enable of their own with seven others or more
# are clocked from the root instead, with the unit gate's enable ANDed into
# theirs, so that clockgate gives each such group a gate of its own beside the
# unit gate. Gates below a unit gate left their registers a gate and its
# buffers behind the rest of the tree (415 ps of insertion in the first
# trial). Smaller groups keep their multiplexers behind the unit gate, since
# every gate hung on the tree loads it.
set unit_gates {u_capture_clock.u_icg u_correlator_clock.u_icg u_solver_clock.u_icg}
set unit_selection [concat [lmap gate $unit_gates { string cat c:$gate }] \
  [lrepeat [expr { [llength $unit_gates] - 1 }] %u] {%co:+[GCLK] %co:+[C,CLK] t:$_*DFF* %i}]
foreach gate $unit_gates {
  set count [tee -q -s result.string select -count c:$gate %co:+\[GCLK\] %co:+\[C,CLK\] t:\$_*DFF* %i]
  if { ![regexp {(\d+) objects} $count -> count] || $count == 0 } {
    error "No registers found behind the unit gate $gate"
  }
  set registers_behind($gate) $count
}
set units $::env(RESULTS_DIR)/1_1_yosys_units
set move_script [file join [file dirname [info script]] unit_gate_enables.py]
set gate_options [concat {*}[lmap gate $unit_gates { list --gate $gate }]]
write_rtlil $units.rtlil
set move_log [exec -- $::env(PYTHON_EXE) $move_script --top $::env(DESIGN_NAME) {*}$gate_options \
  --min-group 8 $units.rtlil ${units}_moved.rtlil]
puts $move_log
foreach gate $unit_gates {
  if { ![regexp "$gate: (\\d+) registers" $move_log -> seen] || $seen != $registers_behind($gate) } {
    error "Registers behind $gate: Yosys counts $registers_behind($gate), the move saw [expr { [info exists seen] ? $seen : 0 }]"
  }
  unset seen
}

# Multiplexers for the rest
yosys select -set unit_flops {*}$unit_selection
dffunmap -ce-only @unit_flops
write_rtlil ${units}_muxed.rtlil
design -reset
read_rtlil ${units}_moved.rtlil
hierarchy -top $::env(DESIGN_NAME)
yosys select -set unit_flops {*}$unit_selection
dffunmap -ce-only @unit_flops
write_rtlil ${units}_gated.rtlil

# Equivalence of the move
# The netlist with multiplexers only and the new one are each folded onto the
# root clock, every unit gate into its registers' enables, and must prove
# equal register by register.
foreach name { muxed gated } {
  exec -- $::env(PYTHON_EXE) $move_script --fold --top $::env(DESIGN_NAME) {*}$gate_options \
    ${units}_$name.rtlil ${units}_${name}_folded.rtlil
}
design -reset
read_rtlil ${units}_muxed_folded.rtlil
yosys rename $::env(DESIGN_NAME) gold
read_rtlil -overwrite ${units}_gated_folded.rtlil
yosys rename $::env(DESIGN_NAME) gate
async2sync gold gate
dffunmap gold gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
tee -q -o $::env(REPORTS_DIR)/unit_gate_equiv.txt equiv_simple -seq 1
set status [tee -q -s result.string equiv_status]
if { ![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven] \
  || $proven == 0 || $unproven != 0 } {
  error "Moved unit registers not proven equal: $status"
}
puts "Moved unit registers equal to the multiplexed netlist: $proven of $proven cones proven"

design -reset
read_rtlil ${units}_gated.rtlil
hierarchy -top $::env(DESIGN_NAME)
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
foreach gate $unit_gates {
  set count [tee -q -s result.string select -count c:$gate %co:+\[GCLK\] %co:+\[CLK\] t:ICG* %i c:$gate %d]
  if { ![regexp {(\d+) objects} $count -> count] || $count != 0 } {
    error "Clock gates below the unit gate $gate: $count"
  }
}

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

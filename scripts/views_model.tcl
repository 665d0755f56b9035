# Timing model of the block for one mode at one corner

set design $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# One corner a session
# With both corners loaded, the fast model took the slow clock-to-output.
source $::env(VIEWS_PLATFORM)/liberty_suppressions.tcl
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $design
read_spef $views/typhoon_dpd_$corner.spef

# Every master with logic must have a Liberty cell, or its paths would be
# missing from the model without a word.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE_WELLTAP CORE_SPACER} } {
    dict set masters [$master getName] 1
  }
}
set unlinked {}
foreach name [dict keys $masters] {
  if { [get_lib_cells -quiet */$name] == {} } {
    lappend unlinked $name
  }
}
if { [llength $unlinked] > 0 } {
  error "masters without a Liberty cell: $unlinked"
}

# Constraints
# The mode's resolved file without set_driving_cell, because the model would
# count the clock port's driver into every arc.
set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
read_sdc $views/model_sdc/$mode.sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Clock gates held open
# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA, which
# leaves the registers behind it untimed in shift mode. Such pins are set to
# don't-care, so the gate passes the clock as it does in silicon.
suppress_message STA 1521
set held_open {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA || name == SE"] {
  if { [sta::pin_sim_logic_value $pin] == "1" } {
    lappend held_open $pin
  }
}
if { [llength $held_open] > 0 } {
  set_logic_dc $held_open
}
puts "views: [llength $held_open] clock gate pins held at 1 set to don't-care"

write_sdc -no_timestamp $views/model_sdc/${mode}_$corner.written.sdc

# No timing query may come before the model. After one report_checks the
# model kept part of the derates and port loads that it is meant to leave
# out, and ft_out[0] came out 30 ps slower at the slow corner.
write_timing_model -library_name typhoon_dpd_${mode}_$corner -cell_name typhoon_dpd \
  $views/typhoon_dpd_${mode}_$corner.lib

# Outputs that the mode's case analysis holds constant have no arc in the
# model (scan_out behind its test_mode gate), so the read-back check takes
# them from this list.
set constant_file [open $views/model_sdc/${mode}_$corner.constant_outputs w]
foreach port [get_ports -quiet * -filter "direction == output"] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if { $value in {0 1} } {
    puts $constant_file "[get_full_name $port] $value"
  }
}
close $constant_file

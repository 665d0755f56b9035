# Shift-mode timing in the flow, sourced by flow/eco_hold.tcl and
# flow/eco_shift_check.tcl
#
# The implementation SDC times the ports against the PLL clocks, so only a
# session with the shift mode's SDC (constraints/shift.sdc) sees the tester
# budget: inputs held 0 ps after the mean scan_clk arrival. Two things
# differ from a functional session:
# - The kit's clock gates carry 'when : "(ENA) + (!ENA * SE)"' on their clock
#   arcs, under which OpenSTA passes no clock edge through a gate whose ENA or
#   SE is held at 1, so scan_clk would reach no register through the scan
#   leg's gate. The sign-off reads the sequential libraries without those
#   lines; these sessions read run-time copies without them, written to the
#   objects folder.
# - The SDC takes each port budget from the register at the mean scan_clk
#   arrival when it is read, so the wires are read before it.

# FAST_LIB_FILES with each sequential library replaced by its copy
proc shift_mode_libraries { } {
  set when_line {when : "(ENA) + (!ENA * SE)";}
  set lib_dir $::env(OBJECTS_DIR)/shift_lib
  file mkdir $lib_dir
  set libs {}
  set cleared 0
  foreach lib $::env(FAST_LIB_FILES) {
    if { ![string match *_SEQ_* [file tail $lib]] } {
      lappend libs $lib
      continue
    }
    if { [file extension $lib] != ".lib" } {
      utl::error FLW 860 "Sequential library $lib is not plain Liberty"
    }
    set stream [open $lib r]
    set lines {}
    set count 0
    while { [gets $stream line] >= 0 } {
      if { [string trim $line] == $when_line } {
        incr count
        continue
      }
      lappend lines $line
    }
    close $stream
    if { $count == 0 } {
      utl::error FLW 861 "No clock-gate condition found in $lib"
    }
    set copy $lib_dir/[file tail $lib]
    set stream [open $copy w]
    puts $stream [join $lines "\n"]
    close $stream
    utl::info FLW 862 "$copy: $count clock-gate conditions left out"
    incr cleared $count
    lappend libs $copy
  }
  if { $cleared == 0 } {
    utl::error FLW 863 "No sequential library among FAST_LIB_FILES"
  }
  set ::env(FAST_LIB_FILES) $libs
}

# load_design's steps, with the parasitics ahead of the SDC. Unchanged nets
# take the SPEF, new and changed nets their placement estimate.
proc load_shift_mode { db spef sdc } {
  set ::clock_tree_built 1
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $::env(RESULTS_DIR)/$db
  log_cmd source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  log_cmd read_spef $::env(RESULTS_DIR)/$spef
  log_cmd read_sdc $::env(RESULTS_DIR)/$sdc
  if { [sta::get_scenes] != "fast" } {
    utl::error FLW 871 "A shift-mode session needs the fast corner alone, it has: [sta::get_scenes]"
  }
}

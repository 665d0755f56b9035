# Timing ECO on the routed database
#
# Setup, hold and slew are read again with extracted parasitics at the slow
# and fast corners, with both PLL legs clocked as in the implementation SDC.
# Whatever fails is repaired and only new and resized cells move. Hold is
# then read and mended again by flow/eco_hold.tcl with the fast corner alone,
# and the block is routed again by flow/eco_route.tcl, each in a session of
# its own; the router needs about 40 GB beside the timing data of this one.
source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are those written at global routing, with the port
# budgets already on their reference registers. Reading the project's SDC
# again over them crashed the timer once the wires were extracted.
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef

# Extracted wires
# The kit has one set of extraction rules, so one SPEF serves both corners,
# read as the final report reads it.
proc extract_wires { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc report_state { stage } {
  puts "== $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

source [file join [file dirname [file normalize [info script]]] eco_setup_list.tcl]
source [file join [file dirname [file normalize [info script]]] eco_clock_slew.tcl]

# Timing before
extract_wires $spef
report_state "before"

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_violations [sta::max_slew_violation_count]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
utl::info FLW 991 [format "Routed: setup %.1f ps, hold %.1f ps, %d slew violations" \
  $setup_slack $hold_slack $slew_violations]

# This session's fast-corner hold is not the sign-off's behind some clock
# gates (see flow/eco_hold.tcl), so the block always goes on to the hold
# session with the fast corner alone and is routed again, even when nothing
# fails here.

# Cells as routed
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# Clock slew first, on the extracted wires, so that the repair times the
# leaves as they will be. It runs before the global route's estimate: with
# that estimate and the SPEF read over it, the timer stopped with EST-0104
# after the first swap. A resized buffer keeps its old master in the list
# above, so it moves with the new cells.
repair_clock_slew $::env(ECO_CLOCK_SLEW_LIMIT)

# Global routes for the repair
# The repair estimates each net that it changes from its global route, and
# the router adds nothing to nets that keep their detailed wires. Patching
# the old wires in place left broken nets in a trial, so every signal wire is
# removed and the whole block is routed again after the repair. The
# parasitics come from the global routes first, so that every net the repair
# adds or changes is estimated from its own incremental global route: without
# that, the nets that the closure run's ECO buffered were estimated with
# wire-load models (EST-0027) and four of their pins broke the slew limit once
# routed. The extracted wires are then read over the estimate, so the repair
# still judges every unchanged net by its routed wire.
remove_fillers
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
read_spef $spef
global_route -start_incremental


# Repair
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
# Setup is mended by sizing and pin swaps only. Rebuffering merges and splits
# nets inside the global router, which stopped with GRT-0013 in a trial.
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose

# Endpoints left under the hold margin
# repair_timing -hold leaves a few endpoints in a round (RSZ-0064): a trial
# at 12 ps stopped at +4.9 ps on one SI pin. Each such pin gets a buffer of
# its own in front of it, where its setup slack can take the delay. This is
# done once: in a trial, further rounds stacked buffers on the same paths and
# setup fell by 25 ps. The names are taken first, since every insertion
# invalidates the paths.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
  -group_path_count 500 -endpoint_path_count 1] {
  lappend hold_pins [get_full_name [$path_end pin]]
}
# An endpoint comes once for each clock that it is timed on.
set hold_pins [lsort -unique $hold_pins]
set patched 0
foreach name $hold_pins {
  set pin [get_pins -quiet $name]
  if { $pin == {} } {
    utl::warn FLW 998 "Hold at port $name left"
    continue
  }
  set setup_path [find_timing_paths -path_delay max -to $pin]
  if { [llength $setup_path] == 0 } {
    continue
  }
  set setup_slack [get_property [lindex $setup_path 0] slack]
  if { $setup_slack < 60.0 } {
    utl::warn FLW 996 [format "Hold at %s left: setup slack %.1f ps" $name $setup_slack]
    continue
  }
  # At the pin, not at the instance's origin, which for an SRAM is its
  # lower left corner (see flow/eco_hold.tcl)
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    utl::error FLW 978 "Pin $name has no shape to place its hold buffer at"
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
    -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
  incr patched
}
utl::info FLW 997 "Hold buffers in front of single pins: $patched"
report_state "repaired"

# Legal placement of the new and resized cells
# Every cell that kept its master is locked while the placer runs, so the
# placement that the repair judged stays as it was.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set locked_placement [catch { detailed_placement } message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Where a new cell finds no room between locked neighbours, the placer runs
# again with every cell free.
if { $locked_placement } {
  utl::warn FLW 995 "Placement with the routed cells locked failed: $message"
  detailed_placement
}
check_placement -verbose

# Changed cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] \
    || [dict get $locations $name] != [$inst getLocation] } {
    incr changed
  }
}
utl::info FLW 993 "Cells added, resized or moved: $changed"

# Slow-corner setup room for the hold session
write_setup_list $::env(RESULTS_DIR)/5_4_eco_setup.txt $::env(ECO_SETUP_LIST_LIMIT)

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

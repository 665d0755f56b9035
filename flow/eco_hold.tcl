# Hold repair of the timing ECO, with the fast corner alone
#
# Sessions with both corners loaded (flow/eco.tcl, the tree and global-route
# steps) read some clock gates' CLK to GCLK arc at the fast corner about 20 ps
# shorter than a session with the fast corner alone, which reads it as the
# sign-off does. On the second closure run the ECO repaired hold to +12.0 ps in
# its session while the sign-off read -1.3 ps behind such a gate. This session
# is started with CORNERS=fast, so its hold slack is the sign-off's view.
#
# It cannot read slow-corner setup, so it mends hold only by a buffer in front
# of the failing endpoint pin, where the delay reaches no other endpoint, and
# only where the setup list written by flow/eco.tcl leaves room for it.
#
# It runs twice, as ECO_HOLD_MODE says:
# - functional: the implementation SDC, on flow/eco.tcl's database.
# - shift: the shift mode's SDC (constraints/shift.sdc, copied to the results
#   as 5_4_shift.sdc) with the libraries of flow/shift_mode.tcl, on the
#   functional session's database. On release 1.2 no stage timed the shift
#   mode, and the sign-off read -4.7 ps of shift hold from ft_in[117] and
#   -1.1 ps from scan_in[3]. Paths from the tester inputs are repaired to
#   ECO_SHIFT_INPUT_HOLD_MARGIN, the others to the functional margins.
set mode [expr { [info exists ::env(ECO_HOLD_MODE)] ? $::env(ECO_HOLD_MODE) : "" }]
if { $mode == "functional" } {
  set input_db 5_4_eco_repaired.odb
  set input_sdc 5_1_grt.sdc
  set output_db 5_4_eco_hold.odb
  set buffer_prefix eco_fast_hold
} elseif { $mode == "shift" } {
  set input_db 5_4_eco_hold.odb
  set input_sdc 5_4_shift.sdc
  set output_db 5_4_eco_shift.odb
  set buffer_prefix eco_shift_hold

  source [file join [file dirname [file normalize [info script]]] shift_mode.tcl]
  shift_mode_libraries
} else {
  utl::error FLW 864 "ECO_HOLD_MODE must be functional or shift, not '$mode'"
}

source $::env(SCRIPTS_DIR)/load.tcl
if { $mode == "functional" } {
  load_design $input_db $input_sdc
} else {
  load_shift_mode $input_db 5_4_eco_input.spef $input_sdc
}

set corners [sta::get_scenes]
if { $corners != "fast" } {
  utl::error FLW 980 "The hold session needs the fast corner alone, it has: $corners"
}

set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
# SRAM input pins keep a larger margin, since the second route moves their
# hold more than a register's (9.5 ps at the Gram's write data in release 1.0)
set macro_hold_margin $::env(ECO_MACRO_HOLD_MARGIN)
# Setup slack that an endpoint must keep at the slow corner after its buffers
set setup_floor $::env(ECO_HOLD_SETUP_FLOOR)
# Slow-corner delay charged for each buffer: a BUFx2 with its short net
set buffer_cost $::env(ECO_HOLD_BUFFER_COST)
set rounds $::env(ECO_HOLD_ROUNDS)
# Shift-mode paths from the tester inputs keep a larger margin: the second
# route moved one of them by 18 ps on release 1.2 (see flow/config.mk)
set input_hold_margin $::env(ECO_SHIFT_INPUT_HOLD_MARGIN)
set setup_file $::env(RESULTS_DIR)/5_4_eco_setup.txt

# Parasitics: unchanged nets from the routed block's extraction, new and
# changed nets from their placement.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_4_eco_input.spef

# Setup list of flow/eco.tcl
if { ![file readable $setup_file] } {
  utl::error FLW 981 "No setup list at $setup_file"
}
set setup_limit ""
set setup_slack {}
set listed -1
set stream [open $setup_file r]
while { [gets $stream line] >= 0 } {
  if { [regexp {^# setup slack under ([-0-9.]+) ps} $line -> limit] } {
    set setup_limit $limit
  } elseif { [regexp {^# end: (\d+) endpoints$} $line -> count] } {
    set listed $count
  } elseif { [regexp {^(\S+) ([-0-9.]+)$} $line -> pin slack] } {
    dict set setup_slack $pin $slack
  } else {
    utl::error FLW 982 "Unparsed line in $setup_file: $line"
  }
}
close $stream
if { $setup_limit == "" || $listed != [dict size $setup_slack] } {
  utl::error FLW 983 "$setup_file is incomplete: limit '$setup_limit', $listed endpoints announced, [dict size $setup_slack] read"
}

proc report_hold { stage mode } {
  puts "== $stage ($mode mode, fast corner alone)"
  report_worst_slack -min -digits 1
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_tns -min -digits 1
}

set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

report_hold "before" $mode
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 984 [format "Hold in %s mode with the fast corner alone: %.1f ps" $mode $hold_slack]

# Buffers in front of failing pins, in rounds. The names of the failing pins
# are taken first in each round, since every insertion invalidates the paths.
set added {}
set total 0
for { set round 1 } { $round <= $rounds } { incr round } {
  # An endpoint comes once for each clock that it is timed on: each pin is
  # taken once, with its worst slack.
  set hold_pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr { max($hold_margin, $macro_hold_margin) }] \
    -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set slack [get_property $path_end slack]
    set margin $hold_margin
    set endpoint [get_pins -quiet $name]
    if { $endpoint != {} && [[[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getMaster] getType] == "BLOCK" } {
      set margin $macro_hold_margin
    }
    if { $slack >= $margin } {
      continue
    }
    if { ![dict exists $hold_pins $name] || $slack < [dict get $hold_pins $name] } {
      dict set hold_pins $name $slack
    }
  }
  # Paths from the tester inputs in the shift mode, each call's paths read
  # before the next call, which frees them
  if { $mode == "shift" } {
    foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -slack_max $input_hold_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [$path_end pin]]
      set slack [get_property $path_end slack]
      if { ![dict exists $hold_pins $name] || $slack < [dict get $hold_pins $name] } {
        dict set hold_pins $name $slack
      }
    }
  }
  if { $hold_pins == {} } {
    break
  }
  set patched 0
  dict for { name slack } $hold_pins {
    set pin [get_pins -quiet $name]
    if { $pin == {} } {
      utl::warn FLW 985 [format "Hold at port %s left: %.1f ps" $name $slack]
      continue
    }
    set count [expr { [dict exists $added $name] ? [dict get $added $name] : 0 }]
    set setup [expr { [dict exists $setup_slack $name] ? [dict get $setup_slack $name] : $setup_limit }]
    set setup_after [expr { $setup - ($count + 1) * $buffer_cost }]
    if { $setup_after < $setup_floor } {
      utl::warn FLW 986 [format "Hold at %s left at %.1f ps: setup %.1f ps would fall to %.1f" \
        $name $slack $setup $setup_after]
      continue
    }
    # The buffer goes where the pin is. An instance's origin served for a
    # flop, but an SRAM's origin is its lower left corner, up to 84 um from
    # the pin: buffers put there doubled the wire to SRAM data pins, and
    # sign-off read -92 ps of setup at the Gram's write data.
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      utl::error FLW 978 "Pin $name has no shape to place its hold buffer at"
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name ${buffer_prefix}_$total -net_name ${buffer_prefix}_net_$total
    utl::info FLW 870 [format "Round %d: %s at %.1f ps, buffer %s_%d" $round $name $slack $buffer_prefix $total]
    dict set added $name [expr { $count + 1 }]
    incr patched
    incr total
  }
  set margins "$hold_margin ps ($macro_hold_margin ps at SRAM pins[expr { $mode == "shift" ? ", $input_hold_margin ps from inputs" : "" }])"
  utl::info FLW 987 "Round $round: [dict size $hold_pins] endpoints under $margins, $patched buffers"
  if { $patched == 0 } {
    break
  }
}
report_hold "repaired" $mode
utl::info FLW 988 [format "Hold buffers in %s mode with the fast corner alone: %d at %d pins, hold now %.1f ps" \
  $mode $total [dict size $added] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Legal placement of the new cells, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set locked_placement [catch { detailed_placement } message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { $locked_placement } {
  utl::warn FLW 979 "Placement with the other cells locked failed: $message"
  detailed_placement
}
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$output_db

# Early clock leaves on the built tree

set leaf_skew_target 70.0
set leaf_port_target 20.0
set leaf_buffer_cell BUFx4f_ASAP7_75t_SL

proc leaf_arrival_ps { pin } {
  set worst -1.0
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path != "NULL" } {
      set worst [expr { max($worst, [$path arrival] * 1e12) }]
    }
  }
  return $worst
}

proc leaf_clock_pin { pin } {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if { [get_property $candidate is_register_clock] } {
      return [get_full_name $candidate]
    }
  }
  return ""
}

# Port registers, found from the paths to and from the core-clock ports
proc leaf_port_pins { } {
  set names {}
  foreach path_end [find_timing_paths -from [get_ports {s_axis_* ft_in[*]}] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [leaf_clock_pin [[$path_end vertex] pin]]
  }
  foreach path_end [find_timing_paths -to [get_ports {dac_* ft_out[*]}] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [leaf_clock_pin [[[$path_end path] start_path] pin]]
  }
  return [lsearch -all -inline -not -exact [lsort -unique $names] ""]
}

# The clock mux's own synchronizers sit on the PLL pin nets, behind the pin
# buffers, and are left alone.
set ::leaf_pin_nets {}
foreach port {clk_wb clk_nb} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend ::leaf_pin_nets [$net getName]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [string match BUF* [$master getName]] } {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}

# Leaf nets of the core tree with the earliest arrival of their registers
proc leaf_nets { } {
  set leaves [dict create]
  set ::leaf_latest -1.0
  # Arrivals are looked up per pin, so the search is run first.
  worst_slack -max
  foreach pin [all_registers -clock [get_clocks clk_wb] -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if { [string match *u_clock_mux* [get_full_name $pin]] || [lsearch -exact $::leaf_pin_nets $net] >= 0 } {
      continue
    }
    set arrival [leaf_arrival_ps $pin]
    if { $arrival < 0 } {
      continue
    }
    set ::leaf_latest [expr { max($::leaf_latest, $arrival) }]
    if { ![dict exists $leaves $net] || $arrival < [dict get $leaves $net] } {
      dict set leaves $net $arrival
    }
  }
  return $leaves
}

set_propagated_clock [all_clocks]

# Only the wideband leg passes the mux, as in the wideband mode.
set stopped_legs [get_pins {u_clock_mux.u_leg_nb.u_icg/ENA u_clock_mux.u_leg_scan.u_icg/ENA}]
if { [llength $stopped_legs] != 2 } {
  utl::error FLW 983 "Clock mux leg gates not found for the leaf balance"
}
set_case_analysis 0 $stopped_legs

set port_pins [leaf_port_pins]
set leaf_count 0
for { set round 1 } { $round <= 3 } { incr round } {
  # The scan order ahead of this step rewires nets, and insert_buffer stops
  # with EST-0104 unless the estimates follow it.
  estimate_parasitics -placement
  set leaves [leaf_nets]
  if { [dict size $leaves] == 0 } {
    utl::error FLW 984 "No register clock pins timed for the leaf balance"
  }
  set port_arrivals [lmap pin $port_pins { leaf_arrival_ps [get_pins $pin] }]
  set port_mean [expr { [::tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals] }]
  set port_nets [lsort -unique [lmap pin $port_pins { get_full_name [get_nets -of_objects [get_pins $pin]] }]]

  set early {}
  dict for { net arrival } $leaves {
    if { $arrival < $::leaf_latest - $leaf_skew_target
         || ([lsearch -exact $port_nets $net] >= 0 && $arrival < $port_mean - $leaf_port_target) } {
      lappend early $net
    }
  }
  utl::info FLW 980 [format "Leaf balance round %d: latest %.1f ps, port mean %.1f ps, %d early leaves" \
    $round $::leaf_latest $port_mean [llength $early]]
  if { [llength $early] == 0 } {
    break
  }

  foreach net $early {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    incr leaf_count
    insert_buffer -buffer_cell $leaf_buffer_cell -load_pins $loads \
      -buffer_name leaf_balance_$leaf_count -net_name leaf_balance_net_$leaf_count
    utl::info FLW 981 [format "Leaf %s at %.1f ps: %d loads behind leaf_balance_%d" \
      $net [dict get $leaves $net] [llength $loads] $leaf_count]
  }
}
if { $round > 3 } {
  estimate_parasitics -placement
  set leaves [leaf_nets]
  utl::info FLW 982 [format "Leaf balance after three rounds: skew %.1f ps" \
    [expr { $::leaf_latest - [tcl::mathfunc::min {*}[dict values $leaves]] }]]
}
unset_case_analysis $stopped_legs

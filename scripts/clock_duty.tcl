# Duty-cycle loss along the clock path of the register with the shortest low
# pulse, one rate mode at the slow corner

proc give_up { message } {
  puts "clock_duty: FAIL $message"
  exit 1
}

foreach name { DUTY_DB DUTY_MODE } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    give_up "$name is not set"
  }
}
set mode $::env(DUTY_MODE)
switch -- $mode {
  wideband { set leg_clock clk_wb }
  narrowband { set leg_clock clk_nb }
  default { give_up "mode $mode is neither wideband nor narrowband" }
}
set flow_home /opt/orfs/flow
if { [info exists ::env(FLOW_HOME)] } {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ..]]

# Slow corner libraries
set libraries {}
foreach vt { RVT LVT SLVT } {
  foreach group { AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                  SIMPLE_%s_nldm_211120.lib.gz SEQ_%s_nldm_220123.lib } {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}_SS]
  }
}
foreach macro { fakeregfile_128x64 fakeram7_256x32 fakeram_256x128 } {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
set spef ""
if { [info exists ::env(DUTY_SPEF)] } {
  set spef $::env(DUTY_SPEF)
}
foreach file [concat $::env(DUTY_DB) $spef $libraries $root/constraints/$mode.sdc] {
  if { ![file readable $file] } {
    give_up "cannot read $file"
  }
}
read_db $::env(DUTY_DB)
foreach library $libraries {
  read_liberty $library
}
if { $spef != "" } {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

proc edge_slew { pin_name edge } {
  return [expr { [get_property [get_pins $pin_name] slew_max_$edge] }]
}

proc edge_arrival { pin_name edge } {
  set worst -1.0
  foreach vertex [[get_pins $pin_name] vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if { $path != "NULL" } {
      set worst [expr { max($worst, [$path arrival] * 1e12) }]
    }
  }
  return $worst
}

# Register with the shortest low pulse
set worst_pin ""
set worst_gap -1e9
set gaps {}
foreach pin [all_registers -clock [get_clocks $leg_clock] -clock_pins] {
  set name [get_full_name $pin]
  set gap [expr { [edge_arrival $name fall] - [edge_arrival $name rise] }]
  lappend gaps $gap
  if { $gap > $worst_gap } {
    set worst_gap $gap
    set worst_pin $name
  }
}
if { $worst_pin == "" } {
  give_up "no register is clocked by $leg_clock"
}
set gaps [lsort -real $gaps]
puts [format "clock_duty: %s, %d register pins, fall minus rise arrival %.1f to %.1f ps, median %.1f ps" \
  $mode [llength $gaps] [lindex $gaps 0] [lindex $gaps end] [lindex $gaps [expr { [llength $gaps] / 2 }]]]

# Path back to the port, one cell a step
set steps {}
set pin [get_pins $worst_pin]
while { 1 } {
  lappend steps [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" } {
    break
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { $driver == "" } {
    break
  }
  lappend steps [get_full_name $driver]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set input ""
  foreach candidate [get_pins -of_objects $cell -filter "direction==input"] {
    set port [get_property $candidate lib_pin_name]
    set candidate_net [get_nets -quiet -of_objects $candidate]
    if { $candidate_net == "" } {
      continue
    }
    if { [string match OR3* $master] } {
      # The mode's own leg of the clock mux
      set leg_driver [get_pins -quiet -of_objects $candidate_net -filter "direction==output"]
      if { $leg_driver != "" && [string match "*u_leg_[string range $leg_clock 4 end]*" [get_full_name $leg_driver]] } {
        set input $candidate
      }
    } elseif { $port == "A" || $port == "CLK" } {
      set input $candidate
    }
  }
  if { $input == "" } {
    break
  }
  set pin $input
}

puts [format "clock_duty: %-60s %-22s %9s %9s %9s %9s %9s %9s %15s" pin cell rise fall gap step "rise slew" "fall slew" "location (um)"]
set previous 0.0
foreach pin_name [lreverse $steps] {
  set rise [edge_arrival $pin_name rise]
  set fall [edge_arrival $pin_name fall]
  if { $rise < 0 || $fall < 0 } {
    continue
  }
  set gap [expr { $fall - $rise }]
  set master [get_property [get_cells -of_objects [get_pins $pin_name]] ref_name]
  set location {0 0}
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
  if { $inst != "NULL" } {
    set location [$inst getLocation]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "clock_duty: %-60s %-22s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %7.1f %7.1f" $pin_name $master $rise $fall $gap \
    [expr { $gap - $previous }] [edge_slew $pin_name rise] [edge_slew $pin_name fall] \
    [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
  set previous $gap
}

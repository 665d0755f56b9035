# Setup slack at the enables of the functional clock gates, one rate mode at
# the slow corner

proc give_up { message } {
  puts "gate_enable_slack: FAIL $message"
  exit 1
}

foreach name { GATE_SLACK_DB GATE_SLACK_MODE } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    give_up "$name is not set"
  }
}
set mode $::env(GATE_SLACK_MODE)
if { [lsearch -exact { wideband narrowband } $mode] < 0 } {
  give_up "mode $mode is neither wideband nor narrowband"
}
set spef ""
if { [info exists ::env(GATE_SLACK_SPEF)] } {
  set spef $::env(GATE_SLACK_SPEF)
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
foreach file [concat $::env(GATE_SLACK_DB) $spef $libraries $root/constraints/$mode.sdc] {
  if { ![file readable $file] } {
    give_up "cannot read $file"
  }
}
read_db $::env(GATE_SLACK_DB)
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

# Gates by kind
set kinds { unit memory synthesis }
foreach kind $kinds {
  set slacks($kind) {}
}
foreach cell [get_cells -hierarchical *] {
  if { ![string match ICG* [get_property $cell ref_name]] } {
    continue
  }
  set name [get_full_name $cell]
  if { [string match u_clock_mux.* $name] } {
    continue
  }
  if { [regexp {^u_(capture|correlator|solver)_clock\.} $name] } {
    set kind unit
  } elseif { [regexp {u_(macro|write)_clock\.} $name] } {
    set kind memory
  } else {
    set kind synthesis
  }
  set slack [get_property [get_pins $name/ENA] slack_max]
  if { $slack == "INF" || $slack == "" } {
    give_up "$mode: no setup check at $name/ENA"
  }
  lappend slacks($kind) [list $slack $name]
}

set total 0
foreach kind $kinds {
  set sorted [lsort -real -index 0 $slacks($kind)]
  incr total [llength $sorted]
  if { [llength $sorted] == 0 } {
    puts [format "gate_enable_slack: %s, %-9s gates: none" $mode $kind]
    continue
  }
  set negative 0
  foreach entry $sorted {
    if { [lindex $entry 0] < 0 } {
      incr negative
    }
  }
  lassign [lindex $sorted 0] worst worst_name
  puts [format "gate_enable_slack: %s, %-9s gates: %3d, worst %.1f ps at %s, %d negative" \
    $mode $kind [llength $sorted] $worst $worst_name $negative]
  foreach entry [lrange $sorted 0 4] {
    lassign $entry slack name
    set clock_arrival -1.0
    foreach vertex [[get_pins $name/CLK] vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if { $path != "NULL" } {
        set clock_arrival [expr { max($clock_arrival, [$path arrival] * 1e12) }]
      }
    }
    puts [format "gate_enable_slack:   %8.1f ps  clock at %6.1f ps  %s" $slack $clock_arrival $name]
  }
}
if { $total == 0 } {
  give_up "$mode: no functional clock gate found"
}

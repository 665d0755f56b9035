# Slew and capacitance on the second route, mended without new wires
#
# flow/eco.tcl repairs slew on the extracted first route, but the block is
# then routed again, and a net can come out longer. In the first full run of
# the gated design one feed-through net ran 170 um (37.4 fF of wire) and its
# load pin read 326.3 ps at the slow corner against the 320 ps limit, which
# the sign-off failed. This session reads the extracted second route, and for
# each pin over a limit swaps the net's driver to the next faster threshold
# voltage of the same cell (R to L to SL, one footprint, so no wire moves),
# as often as it takes. Whatever is still over a limit stops the flow.
#
# The wires are extracted in a session of their own
# (flow/eco_slew_extract.tcl), which writes no database: extraction orders
# each net's wire and drops the detailed router's patch shapes from it, so a
# database written after it breaks the via enclosure and spacing rules. This
# session reads the routed database as the ECO wrote it, with that SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc

set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/5_6_eco_slew.spef

# Pins over a limit, from the checker's own report
# Each violator line is 'PIN LIMIT VALUE SLACK (VIOLATED)'. Any other line
# that is not a header, a rule or blank stops the session, so that a change
# of the report's form cannot pass for a clean block.
proc violating_pins { kind } {
  sta::redirect_string_begin
  report_check_types -$kind -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { $line == "" || [string match "max *" $line] || [string match "Pin *" $line] \
      || [regexp {^-+$} $line] } {
      continue
    }
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin] } {
      lappend pins $pin
      continue
    }
    utl::error FLW 887 "Unparsed line in the $kind report: $line"
  }
  return [lsort -unique $pins]
}

proc faster_master { master } {
  set name [$master getName]
  foreach { from to } { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL } {
    if { [string match "*$from" $name] } {
      set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if { $faster != "NULL" && [$faster getWidth] == [$master getWidth] \
        && [$faster getHeight] == [$master getHeight] } {
        return $faster
      }
    }
  }
  return "NULL"
}

set swapped 0
for { set round 1 } { $round <= 3 } { incr round } {
  set pins [concat [violating_pins max_slew] [violating_pins max_capacitance]]
  utl::info FLW 886 "Round $round: [llength $pins] pins over a slew or capacitance limit"
  if { $pins == {} } {
    break
  }
  set changed 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if { $pin == {} } {
      utl::warn FLW 885 "Over a limit at port $name"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      utl::warn FLW 884 "Net [$net getName] at $name has no driving cell"
      continue
    }
    set faster [faster_master [$driver getMaster]]
    if { $faster == "NULL" } {
      utl::warn FLW 883 "No faster twin of [[$driver getMaster] getName] for [$driver getName]"
      continue
    }
    utl::info FLW 882 "[$driver getName]: [[$driver getMaster] getName] to [$faster getName] for $name"
    $driver swapMaster $faster
    incr changed
    incr swapped
  }
  if { $changed == 0 } {
    break
  }
}

report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set left [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
if { $left > 0 } {
  utl::error FLW 881 "$left slew or capacitance violations left after $swapped swaps"
}
utl::info FLW 880 "Slew and capacitance met on the second route, $swapped cells swapped"

orfs_write_db $::env(RESULTS_DIR)/5_6_eco_slew.odb

# Clock wires are estimated on M6, the lowest of the clock layers that
# MIN_CLK_ROUTING_LAYER leaves to the router, in place of the platform's
# average of 51 ohm/um.
set_wire_rc -clock -layer M6

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung on the
# register tree afterwards. A macro clock pin behind its own access gate (a
# clock gate that drives nothing else) stays on the gate, and the gate's
# clock pin is taken off instead, so the gate is hung in the macro's place.
global macro_clock_pins
set macro_clock_pins {}

proc own_clock_gate { net } {
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $driver == "NULL" || $loads != 1 || ![string match ICG* [[$driver getMaster] getName]] } {
    return "NULL"
  }
  return $driver
}

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { [get_property $pin direction] != "input" || ![get_property $pin is_clock] } {
      continue
    }
    set iterm [$inst findITerm [get_name $pin]]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set gate [own_clock_gate $net]
    if { $gate != "NULL" } {
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
    }
    lappend macro_clock_pins [list [$inst getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "Macro clock pins taken off the tree: [llength $macro_clock_pins]"

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_mux_placement.tcl]

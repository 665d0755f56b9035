# Clock slew at the register clock pins, mended by larger clock buffers
#
# Sourced by flow/eco.tcl, whose session has both corners loaded and reads the
# routed block's extraction. repair_design leaves clock nets alone, and the
# tree step's checks run on estimated wires, so a leaf that is slow on its
# routed wire is seen first here. On release 1.2 the sign-off read 61.8 ps
# at the typical corner, against its limit of 60 ps, at the 33 registers
# behind one BUFx4f of the leaf balance (flow/clock_leaf_balance.tcl); the
# same pins read 85.4 ps at the slow corner. Across the 20 balance leaves the
# typical slew was 0.72 to 0.73 of the slow one, so a slow-corner limit of
# 75 ps keeps the typical corner near 54 ps.
#
# Each buffer that drives a register clock pin over the limit at the slow
# corner takes the next larger buffer of its threshold voltage, until its
# pins are under the limit or the largest is reached. The new size moves its
# leaf earlier by a few picoseconds; the setup and hold repair that follows
# in flow/eco.tcl times the block with it. Returns the number of resized
# buffers; a pin left over the limit stops the flow.
proc repair_clock_slew { limit } {
  set sizes { BUFx4f BUFx6f BUFx12f BUFx16f BUFx24 }
  set db [ord::get_db]
  set resized 0
  for { set round 1 } { $round <= [llength $sizes] } { incr round } {
    # Drivers of the register clock pins over the limit, with their worst pin
    set drivers {}
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if { $slew <= $limit } {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" } {
        utl::error FLW 865 [format "Clock pin %s at %.1f ps has no driving cell" [get_full_name $pin] $slew]
      }
      if { ![dict exists $drivers $driver] || $slew > [dict get $drivers $driver] } {
        dict set drivers $driver $slew
      }
    }
    if { [dict size $drivers] == 0 } {
      utl::info FLW 866 [format "Clock slew at the slow corner under %.1f ps, %d buffers resized" $limit $resized]
      return $resized
    }
    dict for { inst slew } $drivers {
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt] } {
        utl::error FLW 867 [format "Clock pins at %.1f ps behind %s (%s), which is no buffer of the ladder %s" \
          $slew [$inst getName] $master $sizes]
      }
      set index [lsearch -exact $sizes $size]
      if { $index < 0 || $index == [llength $sizes] - 1 } {
        utl::error FLW 868 [format "Clock pins at %.1f ps behind %s, a %s with no larger buffer in %s" \
          $slew [$inst getName] $master $sizes]
      }
      set larger [$db findMaster [lindex $sizes [expr { $index + 1 }]]_ASAP7_75t_$vt]
      if { $larger == "NULL" } {
        utl::error FLW 869 "No [lindex $sizes [expr { $index + 1 }]] of threshold voltage $vt"
      }
      utl::info FLW 876 [format "Round %d: %s from %s to %s, clock slew %.1f ps" $round [$inst getName] \
        $master [$larger getName] $slew]
      # A database swap, as in flow/eco_slew.tcl: the timer follows it, and the
      # net keeps its extracted wire.
      $inst swapMaster $larger
      incr resized
    }
  }
  utl::error FLW 877 "Clock slew still over $limit ps after [llength $sizes] rounds"
}

# Clock gates, SRAMs and trunk root on the built tree, then the SDC again

global macro_clock_pins
set block [ord::get_db_block]

proc is_register_clock_net { net } {
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [[$iterm getMTerm] getName] == "CLK" && [regexp {^(DFF|SDF)} $master_name] } {
      return 1
    }
  }
  return 0
}

proc leaf_nets_below { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [is_register_clock_net $net] } {
      lappend leaves $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [$inst getSourceType] != "TIMING" } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $leaves
}

proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# A buffer on a driver's net, taking over the given loads
proc add_buffer { master_name name driver_net loads x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Functional clock gates by arrival
# The tree builder hangs each functional clock gate on a leaf, as it does a
# register, which leaves its registers a gate and two buffer levels late. Each
# gate goes to the tree net above it whose arrival, plus the delay from the
# gate's clock pin to its own leaves, comes closest to the mean arrival of the
# ungated leaves. Moved up by a fixed count of levels instead, 44 gates shared
# one level-3 net (133 fF) and some gated groups came 35 ps early. Note that
# the gates' enable paths lose the time that their clock gains.
proc pin_arrival { pin_name } {
  set worst -1.0
  foreach vertex [[get_pins $pin_name] vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path != "NULL" } {
      set worst [expr { max($worst, [$path arrival] * 1e12) }]
    }
  }
  return $worst
}

proc leaf_arrival { leaf } {
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      return [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return -1.0
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Arrivals with clk_wb alone through the mux
set stopped {}
foreach inst [$block getInsts] {
  if { [string match *u_clock_mux.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] } {
    if { [[[$inst findITerm CLK] getNet] getName] != $::leg_clock_net(clk_wb) } {
      lappend stopped [get_pins [$inst getName]/ENA]
    }
  }
}
set_case_analysis 0 $stopped
worst_slack -max

# Ungated leaves
# The search stops at the clock gates, which are netlist cells, so the leaves
# below the OR3 are the ungated ones.
set core_net [[[$block findInst $::clock_mux_join] findITerm Y] getNet]
set ungated [lmap leaf [leaf_nets_below $core_net] { leaf_arrival $leaf }]
set target [expr { [tcl::mathop::+ {*}$ungated] / [llength $ungated] }]
utl::info FLW 934 [format "Ungated leaves: %d, arrival %.1f to %.1f ps, mean %.1f ps" \
  [llength $ungated] [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated] $target]

# Functional gates
# Every functional gate hangs from the core clock, the unit gates among them.
# Synthesis puts no gate below another, since such a gate could never hang
# early enough for its registers, and a gate found below another stops here.
proc gate_above { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    if { [$driver getSourceType] == "TIMING" } {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if { [string match ICG* [[$driver getMaster] getName]] && ![string match *u_clock_mux.* [$driver getName]] } {
      return $driver
    }
    return "NULL"
  }
}

set root_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [string match *u_clock_mux.* [$inst getName]] } {
    continue
  }
  if { [llength [leaf_nets_below [[$inst findITerm GCLK] getNet]]] == 0 } {
    continue
  }
  set above [gate_above $inst]
  if { $above != "NULL" } {
    utl::error FLW 938 "Clock gate [$inst getName] hangs below the clock gate [$above getName]"
  }
  lappend root_gates $inst
}
utl::info FLW 936 "Clock gates on the core tree: [llength $root_gates]"

# Net for each gate
proc choose_nets { gates target } {
  set choices {}
  foreach inst $gates {
    set leaves [leaf_nets_below [[$inst findITerm GCLK] getNet]]
    set clock_arrival [pin_arrival "[$inst getName]/CLK"]
    set leaf_arrivals [lmap leaf $leaves { leaf_arrival $leaf }]
    set below [expr { [tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals] - $clock_arrival }]
    set net [[$inst findITerm CLK] getNet]
    set best_net $net
    set best_error [expr { abs($clock_arrival + $below - $target) }]
    while { 1 } {
      set driver [driver_of $net]
      if { $driver == "NULL" || [$driver getSourceType] != "TIMING" } {
        break
      }
      set arrival [pin_arrival "[$driver getName]/A"]
      set net [[$driver findITerm A] getNet]
      if { abs($arrival + $below - $target) < $best_error } {
        set best_net $net
        set best_error [expr { abs($arrival + $below - $target) }]
      }
    }
    dict lappend choices $best_net $inst
  }
  return $choices
}

# Gates on a crowded net
# Up to four gates join their chosen net. More than that go in groups of at
# most eight, by place, behind one BUFx16f each that hangs a level higher, so
# the net sees one pin a group in place of every gate's wire. With 122 gates,
# eight of them on one level-2 net gave its buffer a 78 ps slew and the
# registers below it 40 ps more insertion.
proc split_by_place { insts limit } {
  if { [llength $insts] <= $limit } {
    return [list $insts]
  }
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  set axis 1
  if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] } {
    set axis 0
  }
  set sorted [lsort -integer -command [list apply { { axis a b } {
    expr { [lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis] }
  } } $axis] $insts]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_place [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
            [split_by_place [lrange $sorted $half end] $limit]]
}

# The hook is sourced inside a procedure, so the counts are global.
proc hang_gates { choices } {
  global moved_gates group_index
  set direct_limit 4
  set group_limit 8
  dict for { net insts } $choices {
    set driver [driver_of $net]
    if { [llength $insts] <= $direct_limit || $driver == "NULL" } {
      foreach inst $insts {
        set clock_pin [$inst findITerm CLK]
        if { [$clock_pin getNet] != $net } {
          $clock_pin disconnect
          $clock_pin connect $net
          incr moved_gates
        }
      }
      continue
    }
    set feed $net
    if { [$driver getSourceType] == "TIMING" } {
      set feed [[$driver findITerm A] getNet]
    }
    foreach group [split_by_place $insts $group_limit] {
      set x_sum 0
      set y_sum 0
      foreach inst $group {
        lassign [$inst getLocation] x y
        incr x_sum $x
        incr y_sum $y
      }
      set count [llength $group]
      set loads [lmap inst $group { $inst findITerm CLK }]
      add_buffer BUFx16f_ASAP7_75t_SL clock_gate_group_$group_index $feed $loads \
        [expr { $x_sum / $count }] [expr { $y_sum / $count }]
      incr group_index
      incr moved_gates $count
    }
  }
}

set ::moved_gates 0
set ::group_index 0
hang_gates [choose_nets $root_gates $target]
unset_case_analysis $stopped
utl::info FLW 933 "Functional clock gates moved: $::moved_gates, gate groups behind a buffer: $::group_index"

# SRAM clock pins onto the register tree
# Each macro clock pin gets a BUFx16f of its own at the pin. The buffers hang
# on the net that feeds the leaf buffer, below the macro's original clock net,
# that is nearest to the macro, so the macro is clocked at the same level as
# the registers. The pins take 25 fF each. Hung on the leaf net itself, two
# gain tables loaded one leaf with 118 fF and came 65 ps after it, and one
# BUFx12f for both pins of a gain table still gave a 123 ps slew.
# A pin behind its own access gate keeps the gate in place of the buffer: the
# gate is sized up to an ICGx4, moved to the pin and hung one level higher,
# since it is slower than the buffer. Hung on the same net, the transmit
# capture memory was the latest clock pin of the block, 31 ps after the
# port registers' mean.
set macro_pins {}
foreach entry $macro_clock_pins {
  lassign $entry macro_name inst_name pin_name net_name
  dict lappend macro_pins $macro_name [list $inst_name $pin_name $net_name]
}

# The macro pin that an entry clocks, directly or through its gate
proc clocked_pin_box { inst_name pin_name } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if { [[$inst getMaster] getType] == "BLOCK" } {
    return [[$inst findITerm $pin_name] getBBox]
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$load isInputSignal] } {
      return [$load getBBox]
    }
  }
  utl::error FLW 935 "Clock gate $inst_name drives no macro pin"
}

set buffer_index 0
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
dict for { macro_name pins } $macro_pins {
  lassign [lindex $pins 0] inst_name pin_name net_name
  set pin_box [clocked_pin_box $inst_name $pin_name]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best "NULL"
  set best_distance -1
  foreach leaf [leaf_nets_below [$block findNet $net_name]] {
    set location [driver_location $leaf]
    if { $location == {} } {
      continue
    }
    lassign $location x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 932 "No register leaf below the clock of $macro_name"
  }

  set leaf_buffer [driver_of $best]
  set feed [[$leaf_buffer findITerm A] getNet]
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [clocked_pin_box $inst_name $pin_name]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $inst_name != $macro_name } {
      set gate_feed $feed
      set feed_driver [driver_of $feed]
      if { $feed_driver != "NULL" && [$feed_driver getSourceType] == "TIMING" } {
        set gate_feed [[$feed_driver findITerm A] getNet]
      }
      $inst swapMaster $gate_master
      $iterm connect $gate_feed
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts "  $macro_name behind [$inst getName], fed beside [$leaf_buffer getName]"
      continue
    }
    set buffer [add_buffer BUFx16f_ASAP7_75t_SL macro_clock_$buffer_index $feed [list $iterm] $x $y]
    puts "  $macro_name/$pin_name on [$buffer getName], fed beside [$leaf_buffer getName]"
    incr buffer_index
  }
}

# Trunk root
# A BUFx24 beside the OR3 drives the trunk. Left to drive the trunk itself,
# the OR3 saw 29 fF and a 165 ps slew, and the first tree buffer took 78 ps.
# It is added after the tree, since the tree builder stops at a net that a
# buffer already drives and would build no core tree below it.
set join [$block findInst $::clock_mux_join]
set join_net [[$join findITerm Y] getNet]
set loads {}
foreach iterm [$join_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
lassign [$join getLocation] x y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root [add_buffer BUFx24_ASAP7_75t_SL core_clock_root $join_net $loads $x [expr { $y + $row_height }]]
puts "  trunk root [$root getName] above [$join getName], driving [llength $loads] loads"

# The join is an OR3x1 once the root buffer takes the trunk. Its NOR3 stage
# pulls up through three devices in series, so its output falls late: by
# 15 ps more than it rises in an OR3x2, whose larger output stage loads that
# stage, and by 10 ps in an OR3x1. The difference shortens the low phase at
# every register.
$join swapMaster [[ord::get_db] findMaster OR3x1_ASAP7_75t_SL]

global_connect
detailed_placement

estimate_parasitics -placement

# Scan chains in the order of the finished tree, ahead of any repair
source [file join [file dirname [info script]] scan_order.tcl]

# Early leaves
# The tree builder balances the gated subtrees coarsely. On the release 1.2
# placement a six-register leaf behind the correlator gate came 22 ps before
# every other register (core skew 96 ps), and the DAC port leaves came 30 ps
# before the port registers' mean. Each leaf more than 70 ps before the latest
# register, or a port leaf more than 20 ps before the port mean, gets a buffer
# ahead of its loads. It runs on the placement SDC's clocks, ahead of the SDC
# below, because the port budgets count from the mean arrival and an input
# delay with a reference pin can't be set twice.
source [file join [file dirname [info script]] clock_leaf_balance.tcl]

# Constraints on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# at_mean_arrival gives only once the tree exists. SDC_FILE is gone at this
# step, so the path comes as PROJECT_SDC.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# Repair on the built tree
# Both corners are loaded (CORNERS), and the SDC clocks both mux legs, so
# setup is repaired against the slow corner and hold against the fast one
# for both rates, scan paths included, since scan_en is free here. The
# margins are HOLD_SLACK_MARGIN and SETUP_SLACK_MARGIN.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
# Worst over both corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

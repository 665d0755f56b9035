# Scan chains stitched again along the built clock tree
#
# flow/scan_stitch.tcl stitches by placement before the tree exists, so a
# chain runs through neighbours that often hang on different leaves or behind
# different clock gates. Such a link has the branches that the two flops do
# not share as skew, with the derates on them, and at the fast corner most of
# them fell under the hold margin. Links within one leaf kept it. Here each
# clock root's flops are walked down its tree and the walk is cut into that
# root's chains at their present lengths, so ports, gates, lengths and the
# clock root of every chain stay as they were. Sourced from
# flow/clock_tree_post.tcl once the tree and its edits are done, before repair.

set block [ord::get_db_block]
set first_stage_pattern {*stage_1*}

proc order_driver { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_port_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc manhattan { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Latest arrival at a flop's clock pin over the loaded corners, in ps
proc clock_arrival { inst } {
  set latest 0.0
  foreach vertex [[get_pins "[$inst getName]/CLK"] vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path != "NULL" } {
      set latest [expr { max($latest, [$path arrival] * 1e12) }]
    }
  }
  return $latest
}

# Chains as stitched
# Each chain is walked back from the gate in front of scan_out[i], from QN to
# SI, to the net that the scan_in[i] port or its buffer drives. A buffer
# between two flops means that repair has run already.
set chain_count 0
while { [$block findBTerm "scan_out\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 } {
  utl::error FLW 947 "No scan_out ports"
}

set chains {}
set chain_of {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set driver [order_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
  while { $driver != "NULL" && [is_port_buffer [$driver getInst]] } {
    set driver [order_driver [[[$driver getInst] findITerm A] getNet]]
  }
  set out_pin "NULL"
  if { $driver != "NULL" && ![is_scan_flop [$driver getInst]] } {
    foreach iterm [[$driver getInst] getITerms] {
      set source [order_driver [$iterm getNet]]
      if { [$iterm isInputSignal] && $source != "NULL" && [is_scan_flop [$source getInst]] } {
        set out_pin $iterm
      }
    }
  }
  if { $out_pin == "NULL" } {
    utl::error FLW 948 "scan_out\[$index\] is not driven from a scan flop through its gate"
  }

  set flops {}
  set source [order_driver [$out_pin getNet]]
  while { $source != "NULL" && [is_scan_flop [$source getInst]] } {
    set inst [$source getInst]
    if { [dict exists $chain_of $inst] } {
      utl::error FLW 948 "Scan flop [$inst getName] is reached twice"
    }
    dict set chain_of $inst $index
    set flops [linsert $flops 0 $inst]
    set in_net [[$inst findITerm SI] getNet]
    set source [order_driver $in_net]
  }
  if { $source != "NULL" } {
    if { ![is_port_buffer [$source getInst]] } {
      utl::error FLW 948 "Chain $index starts at [[$source getInst] getName], not at scan_in\[$index\]"
    }
    set upstream [order_driver [[[$source getInst] findITerm A] getNet]]
    if { $upstream != "NULL" && [is_scan_flop [$upstream getInst]] } {
      utl::error FLW 948 "Chain $index has a buffer after [[$upstream getInst] getName]: order the chains before repair"
    }
  }
  lappend chains [dict create index $index in_net $in_net out_pin $out_pin flops $flops]
}

set flop_total 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    incr flop_total
    if { ![dict exists $chain_of $inst] } {
      utl::error FLW 948 "Scan flop [$inst getName] is in no chain"
    }
  }
}

# Clock root of a chain
# As in scan_stitch.tcl: up through clock gates and buffers to the first
# other driver, which is a clock mux. The tree's buffers are now on the way.
proc order_clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    set driver [order_driver $net]
    if { $driver == "NULL" } {
      return $net
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if { [string match ICG* $master_name] && ![string match *u_clock_mux.* [$driver_inst getName]] } {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return $net
    }
  }
}

set roots {}
foreach chain $chains {
  dict lappend roots [order_clock_root [lindex [dict get $chain flops] 0]] $chain
}

# Tree below a root
# For every net: the scan flops it clocks, the nets that buffers and clock
# gates on it drive, and the places and the range of clock arrivals of all
# scan flops below it.
proc tree_read { net } {
  upvar tree tree
  set sinks {}
  set branches {}
  set places {}
  set earliest 1e9
  set latest -1e9
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if { [is_scan_flop $inst] && $pin_name == "CLK" } {
      lappend sinks $inst
      lappend places [$inst getLocation]
      set arrival [clock_arrival $inst]
      set earliest [expr { min($earliest, $arrival) }]
      set latest [expr { max($latest, $arrival) }]
      continue
    }
    if { [string match ICG* $master_name] && $pin_name == "CLK" } {
      set below [[$inst findITerm GCLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master_name] && $pin_name == "A" } {
      set below [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if { $below == "NULL" || [dict exists $tree $below] } {
      continue
    }
    tree_read $below
    if { [llength [dict get $tree $below places]] == 0 } {
      continue
    }
    lappend branches $below
    set places [concat $places [dict get $tree $below places]]
    set earliest [expr { min($earliest, [dict get $tree $below earliest]) }]
    set latest [expr { max($latest, [dict get $tree $below latest]) }]
  }
  # A leaf of the tree holds at most a cluster (32). Far more flops on one net
  # means that there is no tree yet, and the order of a leaf would take hours.
  if { [llength $sinks] > 128 } {
    utl::error FLW 949 "[$net getName] clocks [llength $sinks] scan flops directly: build the clock tree first"
  }
  dict set tree $net [dict create sinks $sinks branches $branches places $places earliest $earliest latest $latest]
}

proc nearest_distance { position places } {
  lassign $position x y
  set best -1
  foreach place $places {
    set distance [expr { abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
    }
  }
  return $best
}

# Flops of one leaf: nearest first from where the chain stands, then
# shortened by reversing stretches of the path (2-opt) while that gains.
proc leaf_order { insts position } {
  set start $position
  set ordered {}
  while { [llength $insts] > 0 } {
    set best 0
    set best_distance -1
    set k 0
    foreach inst $insts {
      set distance [manhattan $position [$inst getLocation]]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    set inst [lindex $insts $best]
    lappend ordered $inst
    set position [$inst getLocation]
    set insts [lreplace $insts $best $best]
  }

  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  foreach inst $ordered {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set last [llength $ordered]
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set gained 0
    for { set i 1 } { $i < $last } { incr i } {
      set ax [lindex $xs [expr { $i - 1 }]]
      set ay [lindex $ys [expr { $i - 1 }]]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set ab [expr { abs($ax - $bx) + abs($ay - $by) }]
      for { set j [expr { $i + 1 }] } { $j <= $last } { incr j } {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set delta [expr { abs($ax - $cx) + abs($ay - $cy) - $ab }]
        if { $j < $last } {
          set dx [lindex $xs [expr { $j + 1 }]]
          set dy [lindex $ys [expr { $j + 1 }]]
          set delta [expr { $delta + abs($bx - $dx) + abs($by - $dy) - abs($cx - $dx) - abs($cy - $dy) }]
        }
        if { $delta < 0 } {
          set xs [concat [lrange $xs 0 [expr { $i - 1 }]] [lreverse [lrange $xs $i $j]] [lrange $xs [expr { $j + 1 }] end]]
          set ys [concat [lrange $ys 0 [expr { $i - 1 }]] [lreverse [lrange $ys $i $j]] [lrange $ys [expr { $j + 1 }] end]]
          set ordered [concat [lrange $ordered 0 [expr { $i - 2 }]] [lreverse [lrange $ordered [expr { $i - 1 }] [expr { $j - 1 }]]] \
            [lrange $ordered $j end]]
          set bx [lindex $xs $i]
          set by [lindex $ys $i]
          set ab [expr { abs($ax - $bx) + abs($ay - $by) }]
          set gained 1
        }
      }
    }
    if { !$gained } {
      break
    }
  }
  return $ordered
}

# Depth-first walk
# At each net the next branch is the one with the nearest flop among those
# whose latest clock arrival is at most tolerance (ps) after that of the flop
# the chain stands on, or else the one with the earliest latest arrival. The
# net's own flops, clocked earliest, come last. Links between branches then
# launch on the later clock and capture on the earlier one, and a branch
# behind a clock gate, which carries the gate's delay, is entered before the
# buffered branches beside it. The arrivals are the latest over the loaded
# corners.
proc tree_order { net tolerance position_name arrival_name } {
  upvar tree tree
  upvar $position_name position
  upvar $arrival_name arrival
  set items [dict get $tree $net branches]
  set ordered {}
  while { [llength $items] > 0 } {
    set best -1
    set best_distance -1
    set k 0
    foreach item $items {
      if { [dict get $tree $item latest] <= $arrival + $tolerance } {
        set distance [nearest_distance $position [dict get $tree $item places]]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $k
          set best_distance $distance
        }
      }
      incr k
    }
    if { $best < 0 } {
      set best 0
      set k 0
      foreach item $items {
        if { [dict get $tree $item latest] < [dict get $tree [lindex $items $best] latest] } {
          set best $k
        }
        incr k
      }
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    set ordered [concat $ordered [tree_order $item $tolerance position arrival]]
  }
  set sinks [dict get $tree $net sinks]
  if { [llength $sinks] > 0 } {
    set leaf [leaf_order $sinks $position]
    set ordered [concat $ordered $leaf]
    set position [[lindex $leaf end] getLocation]
    set arrival [clock_arrival [lindex $leaf end]]
  }
  return $ordered
}

# Link lengths from QN to SI, as stitched, for the summary
proc chain_wire { chains } {
  set total 0
  foreach chain $chains {
    set flops [dict get $chain flops]
    for { set k 1 } { $k < [llength $flops] } { incr k } {
      set total [expr { $total + [manhattan [iterm_center [[lindex $flops [expr { $k - 1 }]] findITerm QN]] \
        [iterm_center [[lindex $flops $k] findITerm SI]]] }]
    }
  }
  return $total
}

proc leaf_changes { chains } {
  set changes 0
  foreach chain $chains {
    set flops [dict get $chain flops]
    for { set k 1 } { $k < [llength $flops] } { incr k } {
      if { [[[lindex $flops $k] findITerm CLK] getNet] != [[[lindex $flops [expr { $k - 1 }]] findITerm CLK] getNet] } {
        incr changes
      }
    }
  }
  return $changes
}

set dbu [$block getDbUnitsPerMicron]
set wire_before [chain_wire $chains]
set changes_before [leaf_changes $chains]

# New order for each root
# The walk starts at the first chain's scan_in pin and is cut into the
# chains' present lengths, in chain order. The arrivals need a timing update
# after the tree's edits.
set new_chains {}
set leaf_total 0
worst_slack -max
dict for { root root_chains } $roots {
  set tree {}
  tree_read $root
  set first_index [dict get [lindex $root_chains 0] index]
  set box [[$block findBTerm "scan_in\[$first_index\]"] getBBox]
  set position [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set present {}
  foreach chain $root_chains {
    foreach inst [dict get $chain flops] {
      dict set present $inst 1
    }
  }
  set arrival 1e9
  set walk [tree_order $root 5.0 position arrival]
  foreach inst $walk {
    if { ![dict exists $present $inst] } {
      utl::error FLW 949 "[$inst getName] hangs below [$root getName] but is in a chain of another clock root"
    }
  }
  if { [llength $walk] != [dict size $present] } {
    utl::error FLW 949 "The tree below [$root getName] clocks [llength $walk] scan flops, its chains hold [dict size $present]"
  }
  dict for { net entry } $tree {
    if { [llength [dict get $entry sinks]] > 0 } {
      incr leaf_total
    }
  }

  set from 0
  foreach chain $root_chains {
    set length [llength [dict get $chain flops]]
    set ordered [lrange $walk $from [expr { $from + $length - 1 }]]
    incr from $length

    # No chain ends on a synchronizer's first stage
    set last [expr { $length - 1 }]
    if { [string match $first_stage_pattern [[lindex $ordered $last] getName]] } {
      set swap -1
      for { set k [expr { $last - 1 }] } { $k >= 0 } { incr k -1 } {
        if { ![string match $first_stage_pattern [[lindex $ordered $k] getName]] } {
          set swap $k
          break
        }
      }
      if { $swap < 0 } {
        utl::error FLW 949 "Chain [dict get $chain index] holds only synchronizer first stages"
      }
      set end_inst [lindex $ordered $last]
      lset ordered $last [lindex $ordered $swap]
      lset ordered $swap $end_inst
    }
    dict set chain flops $ordered
    dict set chain root [$root getName]
    lappend new_chains $chain
  }
}
set new_chains [lsort -integer -command [list apply { { a b } {
  expr { [dict get $a index] - [dict get $b index] }
} }] $new_chains]

# Stitching
foreach chain $new_chains {
  set previous [dict get $chain in_net]
  foreach inst [dict get $chain flops] {
    set si [$inst findITerm SI]
    if { [$si getNet] != $previous } {
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set out_pin [dict get $chain out_pin]
  if { [$out_pin getNet] != $previous } {
    $out_pin disconnect
    $out_pin connect $previous
  }
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain length clock_root first last (generated by flow/scan_order.tcl)"
foreach chain $new_chains {
  set flops [dict get $chain flops]
  puts $chain_file [format "%d %d %s %s %s" [dict get $chain index] [llength $flops] [dict get $chain root] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $chain_file

utl::info FLW 940 [format "Scan chains ordered on the clock tree: %d chains, %d flops on %d leaves;\
  leaf changes %d, was %d; QN to SI wire %.0f um, was %.0f um" $chain_count $flop_total $leaf_total \
  [leaf_changes $new_chains] $changes_before [expr { [chain_wire $new_chains] / double($dbu) }] \
  [expr { $wire_before / double($dbu) }]]

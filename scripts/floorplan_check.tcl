# Floorplan and scan targets on the placed design and the flow settings.
# Runs in the flow's environment (make ci-flow, make floorplan-check) and exits
# with 1 on any miss.

source $::env(SCRIPTS_DIR)/load.tcl
set database 3_3_place_gp.odb
if { [info exists ::env(FLOORPLAN_CHECK_DB)] } {
  set database $::env(FLOORPLAN_CHECK_DB)
}
load_design $database 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

# Listed misses
# A target that the design misses knowingly is listed with its reason in
# scripts/floorplan_misses.txt, one key a line. A listed miss is reported and
# does not fail the check, but an unlisted miss does, and so does a listed key
# whose target is now held.
set listed_file [file join [file dirname [info script]] floorplan_misses.txt]
if { ![file readable $listed_file] } {
  puts "MISS  no list of misses at $listed_file"
  exit 1
}
set listed {}
set stream [open $listed_file r]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*(#.*)?$} $line] } {
    continue
  }
  if { ![regexp {^([a-z_]+) +(\S.*)$} $line -> key reason] } {
    puts "MISS  unparsed line in $listed_file: $line"
    exit 1
  }
  dict set listed $key 0
}
close $stream

proc check { condition message { key "" } } {
  global misses listed
  if { [uplevel 1 [list expr $condition]] } {
    puts "ok    $message"
  } elseif { $key != "" && [dict exists $listed $key] } {
    puts "LISTED $message ($key)"
    dict set listed $key 1
  } else {
    puts "MISS  $message"
    incr misses
  }
}

# The port may reach the pin through the buffers that placement adds.
proc from_port { net port } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port } {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc microns { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

# Flow settings
check { ![info exists ::env(CORE_UTILIZATION)] || $::env(CORE_UTILIZATION) == "" } \
  "outline fixed by DIE_AREA and CORE_AREA, not by CORE_UTILIZATION"
check { $::env(MAX_ROUTING_LAYER) == "M7" } "MAX_ROUTING_LAYER is M7 ($::env(MAX_ROUTING_LAYER))"

# Outline and utilization
set die_box [$block getDieArea]
set die_area [expr { [microns [$die_box dx]] * [microns [$die_box dy]] }]
check { $die_area <= 43100.0 } [format "die %.3f x %.3f um, %.0f um2" \
  [microns [$die_box dx]] [microns [$die_box dy]] $die_area]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr { $core_height / $core_width }]
check { abs($aspect - 1.25) < 0.0125 } \
  [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

set property [odb::dbDoubleProperty_find $block starting_utilization]
if { $property == "NULL" } {
  check 0 "starting utilization recorded at the floorplan"
} else {
  set starting [$property getValue]
  check { abs($starting - 52.0) <= 0.25 } [format "utilization at floorplan %.1f%%" $starting] \
    starting_utilization
}

# Macros
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $found]
}

set gain_tables [macros_of fakeregfile_128x64]
set capture_memories [macros_of fakeram7_256x32]
set gram_memories [macros_of fakeram_256x128]
check { [llength $gain_tables] == 4 && [llength $capture_memories] == 2 && [llength $gram_memories] == 1 } \
  "macro count 4 + 2 + 1"

set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [concat $gain_tables $capture_memories $gram_memories] {
  set box [$inst getBBox]
  set name [$inst getName]
  check { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } "$name fixed"
  check { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 } "$name on the manufacturing grid"
  check { [$box xMin] >= $core_left && [$box xMax] <= $core_right && [$box yMin] >= $core_bottom
    && [$box yMax] <= $core_top } "$name inside the core"
}

# Gain tables: two pairs on the south edge, one at each corner, pins facing
if { [llength $gain_tables] == 4 } {
  lassign $gain_tables west_outer west_inner east_inner east_outer
  foreach inst $gain_tables {
    check { [[$inst getBBox] yMin] == $core_bottom } "[$inst getName] on the south edge"
  }
  check { [[$west_outer getBBox] xMin] == $core_left } "south-west pair at the west edge"
  check { [[$east_outer getBBox] xMax] == $core_right } "south-east pair at the east edge"
  foreach { west east } [list $west_outer $west_inner $east_inner $east_outer] {
    check { [$west getOrient] == "MY" && [$east getOrient] == "R0" } \
      "pair [$west getName] [$east getName] faces ([$west getOrient] [$east getOrient])"
    set channel [microns [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]
    check { $channel >= 10.0 && $channel <= 14.0 } [format "pair channel %.2f um" $channel]
  }
}

# Capture memories on the west edge above the south-west pair, pins east
foreach inst $capture_memories {
  set box [$inst getBBox]
  check { [$box xMin] == $core_left && [$inst getOrient] == "MY" } \
    "[$inst getName] on the west edge, pins east ([$inst getOrient])"
  if { [llength $gain_tables] == 4 } {
    check { [$box yMin] > [[[lindex $gain_tables 0] getBBox] yMax] } "[$inst getName] above the south-west pair"
  }
}

# Gram memory on the east edge above the south-east pair, pins west
foreach inst $gram_memories {
  set box [$inst getBBox]
  check { [$box xMax] == $core_right && [$inst getOrient] == "R0" } \
    "[$inst getName] on the east edge, pins west ([$inst getOrient])"
  if { [llength $gain_tables] == 4 } {
    check { [$box yMin] > [[[lindex $gain_tables 3] getBBox] yMax] } "[$inst getName] above the south-east pair"
  }
}

# Keep-outs: a hard blockage around each macro, and no cell inside it
set keepout [expr { round(2.0 * $dbu) }]
foreach inst [concat $gain_tables $capture_memories $gram_memories] {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { ![$blockage isSoft] && [$area xMin] <= [$box xMin] - $keepout && [$area yMin] <= [$box yMin] - $keepout
         && [$area xMax] >= [$box xMax] + $keepout && [$area yMax] >= [$box yMax] + $keepout } {
      set covered 1
    }
  }
  check { $covered } "[$inst getName] has a 2 um keep-out"
}
# Global placement may still overlap the blockages, so cells are judged on
# the legal placement.
set intruders 0
foreach cell [$block getInsts] {
  if { [[$cell getMaster] getType] == "BLOCK" || ![$cell isPlaced] || $database != "3_place.odb" } {
    continue
  }
  set cell_box [$cell getBBox]
  foreach inst [concat $gain_tables $capture_memories $gram_memories] {
    set box [$inst getBBox]
    if { [$cell_box xMax] > [$box xMin] - $keepout && [$cell_box xMin] < [$box xMax] + $keepout
         && [$cell_box yMax] > [$box yMin] - $keepout && [$cell_box yMin] < [$box yMax] + $keepout } {
      incr intruders
    }
  }
}
check { $intruders == 0 } "cells inside macro keep-outs on $database: $intruders"

# Pins by interface
set die [$block getDieArea]
proc pin_side { bterm } {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    north [expr { [$die yMax] - $y }] south [expr { $y - [$die yMin] }] \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }]]
  set side ""
  set nearest -1
  foreach { name distance } $distances {
    if { $nearest < 0 || $distance < $nearest } {
      set side $name
      set nearest $distance
    }
  }
  return [list $side $x [[$box getTechLayer] getName]]
}

set sides {
  north {s_axis_* ft_in*}
  south {ft_out* dac_* orx_* clk_orx clk_wb clk_nb}
  west {apb_* pclk presetn rst_n test_mode scan_*}
}
set expected_counts {north 289 south 353 west 119}
set counts {north 0 south 0 west 0 east 0}
set wrong_side {}
set too_high {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  if { [llength [$bterm getBPins]] == 0 } {
    lappend wrong_side "$name (no pin)"
    continue
  }
  lassign [pin_side $bterm] side x layer
  dict incr counts $side
  dict set pin_x $name $x
  dict set pin_side_of $name $side
  if { [lsearch -exact {M8 M9 Pad} $layer] >= 0 } {
    lappend too_high $name
  }
  set wanted ""
  dict for { edge patterns } $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set wanted $edge
      }
    }
  }
  if { $wanted != $side } {
    lappend wrong_side "$name ($side, wants $wanted)"
  }
}
check { [llength $wrong_side] == 0 } "pins on their interface's side, misses: [lrange $wrong_side 0 9]"
dict for { edge count } $expected_counts {
  check { [dict get $counts $edge] == $count } "$edge pins [dict get $counts $edge] of $count"
}
check { [dict get $counts east] == 0 } "no east pins"
check { [llength $too_high] == 0 } "no pin above M7: [lrange $too_high 0 9]"

set misaligned 0
for { set i 0 } { $i < 256 } { incr i } {
  if { ![dict exists $pin_x "ft_in\[$i\]"] || ![dict exists $pin_x "ft_out\[$i\]"]
       || [dict get $pin_x "ft_in\[$i\]"] != [dict get $pin_x "ft_out\[$i\]"] } {
    incr misaligned
  }
}
check { $misaligned == 0 } "ft_in\[i\] and ft_out\[i\] at one x, misaligned: $misaligned"

# clk_wb and clk_nb adjacent on the south edge
set south_order {}
dict for { name side } $pin_side_of {
  if { $side == "south" } {
    lappend south_order [list [dict get $pin_x $name] $name]
  }
}
set south_order [lmap entry [lsort -real -index 0 $south_order] { lindex $entry 1 }]
set gap [expr { abs([lsearch -exact $south_order clk_wb] - [lsearch -exact $south_order clk_nb]) }]
check { $gap == 1 } "clk_wb and clk_nb adjacent"

# Scan flops: every plain flop outside the clock mux is swapped, with SE on
# scan_en. The reset synchronizers have reset pins and are no DFFHQN.
set plain {}
set scan_count 0
set scan_enable_misses 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if { [string match DFFHQN* $master_name] && ![string match *u_clock_mux.* $name] } {
    lappend plain $name
  }
  if { [string match SDFH* $master_name] } {
    incr scan_count
    if { ![from_port [[$inst findITerm SE] getNet] scan_en] } {
      incr scan_enable_misses
    }
  }
}
check { [llength $plain] == 0 } "plain flops left: [llength $plain] [lrange $plain 0 4]"
check { $scan_count > 0 && $scan_enable_misses == 0 } "scan flops $scan_count, SE off scan_en: $scan_enable_misses"

dict for { key seen } $listed {
  if { !$seen } {
    puts "MISS  listed miss $key no longer misses: take it off $listed_file"
    incr misses
  }
}
if { $misses > 0 } {
  puts "floorplan_check: $misses misses"
  exit 1
}
puts "floorplan_check: no unlisted miss, [dict size $listed] listed"

# Keep-outs beside the supply grid's pads (sourced by flow/eco_route.tcl)
#
# M4. Each M2 to M5 stack of the core grid leaves on M4 a pad 104 nm long and
# 24 nm high, centred on its rail. The rails stand 270 nm apart and the M4
# tracks 48 nm, so most pads lie off the tracks. The design rule manual
# (table 3.14.1, M4.S.3) asks 40 nm between two tips on adjacent tracks that
# share no parallel run. The router keeps that spacing through the layer's end
# of line rule (LEF58_SPACING: SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04
# ENDTOEND 0.04), which looks only 40 nm to the side of a tip. A track whose
# wires pass 40 to 47 nm beside a pad is therefore an adjacent track that the
# rule does not see, and a routed end on it could stop 15 to 28 nm short of the
# pad's end.
#
# On each side of a pad that has such a track, this step puts an M4 routing
# blockage along the pad's side, REACH nm high and EXT nm longer than the pad
# at both ends. The track's wires now lie less than 40 nm from the blockage,
# so the same end of line rule holds their ends at least 24 nm short of the
# blockage's end (40 nm if the router counts its 10 nm end as a tip), that is
# at least 40 nm short of the pad's end. A wire that passes the pad keeps the
# 24 nm side spacing to the blockage, so the track stays open to it. Sides with
# a track 24 to 33 nm away get no blockage: the rule sees those tracks itself.
#
# M3. flow/power_grid_pads.tcl draws each stack's M3 pad 90 nm wide and 38 nm
# high across the vertical M3 tracks, so a routed M3 wire on a track under the
# pad ends facing the pad's long side. The manual asks 25 nm from a tip to a
# side (table 3.12.1, M3.S.2); the router keeps 18 nm (its minimum spacing,
# and the spacing of its end of line rule). This step puts an M3 blockage
# M3_REACH nm high along both long sides of each pad, as wide as the pad, so
# that the router's 18 nm to the blockage makes 25 nm to the pad.
#
# Blockages are a routing aid only: pad_keepouts_remove takes every one away
# after detailed routing, and no shape is drawn. Macro pins carry M4 to M5
# vias with no stack below; they lie in the macros' own blockage and are left
# alone. The stacks' M5 to M7 shapes lie inside the straps of their own layers.

namespace eval pad_keepouts {
  variable layer_name M4
  variable reach_nm 10   ;# across, from the pad's side
  variable ext_nm 16     ;# along, past each end of the pad: 40 - 24
  variable low_nm 34     ;# sides with a track this far away (edge to edge) or more ...
  variable pitch_nm 48   ;# ... and less than a pitch get a blockage
  variable m3_reach_nm 7 ;# M3.S.2 25 nm less the router's 18 nm
}

proc pad_keepouts::nm { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron] / 1000.0) }]
}

# Centres of the layer's tracks (a horizontal layer's tracks are y values).
proc pad_keepouts::track_centres { block layer } {
  set grid [$block findTrackGrid $layer]
  if { $grid == "NULL" || [$grid getNumGridPatternsY] == 0 } {
    utl::error FLW 852 "No [$layer getName] track pattern"
  }
  set patterns {}
  for { set i 0 } { $i < [$grid getNumGridPatternsY] } { incr i } {
    lappend patterns [$grid getGridPatternY $i]
  }
  return $patterns
}

# Edge-to-edge gaps from a pad side at y (facing up if dir is 1, down if -1)
# to the nearest track wire beyond it, over every pattern.
proc pad_keepouts::gaps { patterns y dir half_width } {
  set gaps {}
  foreach pattern $patterns {
    lassign $pattern origin count step
    if { $dir > 0 } {
      set index [expr { int(ceil(double($y + $half_width - $origin) / $step)) }]
    } else {
      set index [expr { int(floor(double($y - $half_width - $origin) / $step)) }]
    }
    if { $index < 0 || $index >= $count } {
      continue
    }
    set centre [expr { $origin + $index * $step }]
    lappend gaps [expr { $dir > 0 ? $centre - $half_width - $y : $y - $centre - $half_width }]
  }
  return $gaps
}

proc pad_keepouts_add {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $pad_keepouts::layer_name]
  set half_width [expr { [$layer getWidth] / 2 }]
  set reach [pad_keepouts::nm $pad_keepouts::reach_nm]
  set ext [pad_keepouts::nm $pad_keepouts::ext_nm]
  set low [pad_keepouts::nm $pad_keepouts::low_nm]
  set high [pad_keepouts::nm $pad_keepouts::pitch_nm]
  set patterns [pad_keepouts::track_centres $block $layer]

  # the M4 extent at each via point of the core grid, kept where a via of the
  # same point also reaches down to M3 (a stack from the rail)
  set pads [dict create]
  set stacked [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni { POWER GROUND } } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        if { $via == "NULL" } {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        set key "$via_x,$via_y"
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if { $box_layer == "NULL" } {
            continue
          }
          if { [$box_layer getName] == "M3" } {
            dict set stacked $key 1
          }
          if { $box_layer != $layer } {
            continue
          }
          set extent [list [expr { $via_x + [$box xMin] }] [expr { $via_y + [$box yMin] }] \
            [expr { $via_x + [$box xMax] }] [expr { $via_y + [$box yMax] }]]
          if { [dict exists $pads $key] } {
            lassign [dict get $pads $key] x0 y0 x1 y1
            lassign $extent a0 b0 a1 b1
            set extent [list [expr { min($x0, $a0) }] [expr { min($y0, $b0) }] \
              [expr { max($x1, $a1) }] [expr { max($y1, $b1) }]]
          }
          dict set pads $key $extent
        }
      }
    }
  }

  set obstructions {}
  set pad_count 0
  dict for { key extent } $pads {
    if { ![dict exists $stacked $key] } {
      continue
    }
    incr pad_count
    lassign $extent x0 y0 x1 y1
    foreach { side dir } [list $y1 1 $y0 -1] {
      set exposed 0
      foreach gap [pad_keepouts::gaps $patterns $side $dir $half_width] {
        if { $gap >= $low && $gap < $high } {
          set exposed 1
        }
      }
      if { !$exposed } {
        continue
      }
      if { $dir > 0 } {
        set rect [list [expr { $x0 - $ext }] $y1 [expr { $x1 + $ext }] [expr { $y1 + $reach }]]
      } else {
        set rect [list [expr { $x0 - $ext }] [expr { $y0 - $reach }] [expr { $x1 + $ext }] $y0]
      }
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
  if { $pad_count == 0 } {
    utl::error FLW 853 "No [$layer getName] pad of a stacked supply via in the core grid"
  }
  utl::info FLW 854 "[llength $obstructions] [$layer getName] keep-outs on the sides of $pad_count supply via pads with a track 34 to 47 nm away"

  # M3: both long sides of every M3 pad that flow/power_grid_pads.tcl drew.
  # The supply nets' M3 shapes that are not vias are those pads and, under
  # each, the 34 nm patch that the grid generator drew; each stack is taken
  # once, at the extent of both.
  set m3 [$tech findLayer M3]
  set m3_reach [pad_keepouts::nm $pad_keepouts::m3_reach_nm]
  set m3_pads [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni { POWER GROUND } } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [$sbox getTechLayer] != $m3 } {
          continue
        }
        set key "[expr { [$sbox xMin] + [$sbox xMax] }],[expr { [$sbox yMin] + [$sbox yMax] }]"
        set extent [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if { [dict exists $m3_pads $key] } {
          lassign [dict get $m3_pads $key] x0 y0 x1 y1
          lassign $extent a0 b0 a1 b1
          set extent [list [expr { min($x0, $a0) }] [expr { min($y0, $b0) }] \
            [expr { max($x1, $a1) }] [expr { max($y1, $b1) }]]
        }
        dict set m3_pads $key $extent
      }
    }
  }
  set m3_count [dict size $m3_pads]
  dict for { key extent } $m3_pads {
    lassign $extent x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block $m3 $x0 $y1 $x1 [expr { $y1 + $m3_reach }]]
    lappend obstructions [odb::dbObstruction_create $block $m3 $x0 [expr { $y0 - $m3_reach }] $x1 $y0]
  }
  if { $m3_count == 0 } {
    utl::error FLW 856 "No M3 pad in the supply grid: flow/power_grid_pads.tcl draws them"
  }
  utl::info FLW 857 "[expr { 2 * $m3_count }] M3 keep-outs on the long sides of $m3_count supply via pads"
  return $obstructions
}

proc pad_keepouts_remove { obstructions } {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 855 "[llength $obstructions] pad keep-outs removed after routing"
}

# M3 pads of the supply via stacks (POST_PDN_TCL)
#
# Each M2 to M5 stack of the core grid leaves on M3 the union of its vias'
# M3 shapes: 90 nm wide and 34 nm high on the rail. The design rule manual
# (table 3.12.1, which M3 follows) counts an edge of at most 36 nm as a tip,
# and a tip needs 25 nm to the side of another wire (M3.S.2), while the
# router's rules keep only the 18 nm side spacing from it. On the flow's
# stock gcd design eight routed M3 wires lay 21 nm beside such pads. This
# step draws one M3 rectangle over each stack's M3 shapes, 38 nm high about
# the rail: its sides are then over 36 nm, and the 18 nm side spacing
# (M3.S.1) is the rule that holds. On gcd that left no such marker, the
# router ended with no violation, and the flow's deck found no new rule.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set half_height [expr { round(0.019 * [$tech getDbUnitsPerMicron]) }]
set pad_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach swire [$net getSWires] {
    # the M3 extent of the vias at each stack's centre
    set stacks [dict create]
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via == "NULL" } {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if { $layer == "NULL" || [$layer getName] != "M3" } {
          continue
        }
        set key "$via_x,$via_y"
        set low [expr { $via_x + [$box xMin] }]
        set high [expr { $via_x + [$box xMax] }]
        if { [dict exists $stacks $key] } {
          lassign [dict get $stacks $key] old_low old_high
          set low [expr { min($low, $old_low) }]
          set high [expr { max($high, $old_high) }]
        }
        dict set stacks $key [list $low $high $via_y]
      }
    }
    dict for { key extent } $stacks {
      lassign $extent low high centre
      odb::dbSBox_create $swire $m3 $low [expr { $centre - $half_height }] $high [expr { $centre + $half_height }] NONE
      incr pad_count
    }
  }
}
if { $pad_count == 0 } {
  utl::error FLW 850 "No M3 shape in the supply grid's via stacks"
}
utl::info FLW 851 "M3 pads 38 nm high drawn over $pad_count supply via stacks"

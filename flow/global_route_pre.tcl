# Clock non-default rules
#
# The tree builder gives the root net of every tree and subtree a rule of its
# own. In the first full run global routing charged each such net about 200
# tracks in every routing cell it crossed, against a capacity of 13 to 24, and
# about 60 cells kept 180 tracks of overflow. The rule's widths and spacings
# are printed here beside the layer pitches, so the charge can be read from
# the log, and the tree's rules are taken off.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set tree_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    dict incr tree_rules $rule
    $net setNonDefaultRule NULL
  }
}
set dbu [$tech getDbUnitsPerMicron]
dict for { rule count } $tree_rules {
  utl::info FLW 972 "Tree rule [$rule getName] taken off $count nets"
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule == "NULL" } {
      continue
    }
    utl::info FLW 973 [format "  %s width %.3f spacing %.3f um, layer pitch %.3f width %.3f um" \
      [$layer getName] [expr { [$layer_rule getWidth] / double($dbu) }] \
      [expr { [$layer_rule getSpacing] / double($dbu) }] \
      [expr { [$layer getPitch] / double($dbu) }] [expr { [$layer getWidth] / double($dbu) }]]
  }
}

# Trunk rule
# The trunk runs from the mux's OR3 through the root buffer to the first
# branch point, and gets double spacing at the layers' minimum width on the
# clock layers. The kit's rules M6.W.3 and M7.W.3 allow a wire on these layers
# only an odd multiple of the 32 nm minimum width, and M6.W.4 and M6.AUX.4
# (M7 alike) bar a wide wire from spanning an even number of tracks or ending
# on a track's edge, which any 96 nm wire centred on a 64 nm pitch does.
create_ndr -name clock_trunk \
  -width { M6 0.032 M7 0.032 } \
  -spacing { M6 0.064 M7 0.064 }

set join "NULL"
foreach inst [$block getInsts] {
  if { ![string match OR3* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
        set join $inst
      }
    }
  }
}
if { $join == "NULL" } {
  utl::error FLW 975 "No OR3 in the clock mux"
}
set trunk_net [[$join findITerm Y] getNet]
set trunk_nets {}
while { 1 } {
  lappend trunk_nets $trunk_net
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set load_inst [[lindex $loads 0] getInst]
  if { [llength $loads] != 1 || ![string match BUF* [[$load_inst getMaster] getName]] } {
    break
  }
  set trunk_net [[$load_inst findITerm Y] getNet]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 974 "Trunk rule on [llength $trunk_nets] nets: [lmap net $trunk_nets { $net getName }]"

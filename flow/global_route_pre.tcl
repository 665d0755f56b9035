# Clock nets without the tree's non-default rule
#
# The tree builder gives the root net of every tree and subtree a rule of
# double spacing. Global routing charged each such net about 200 tracks in
# every routing cell it crossed, against a capacity of 13 to 24, so about 60
# cells kept 180 tracks of overflow after 25 rounds while the rest of the
# design had none. Moving the clock cells did not help: the overflow followed
# the nets. The rule is taken off, and the nets route with default width and
# spacing on M6 and M7.

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 971 "Non-default rules taken off: $cleared nets"

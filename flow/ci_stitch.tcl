# Scan chains stitched on the detailed placement, for the early sign-off
#
# The early sign-off judges whether every timing exception matches a path.
# The two scan_in bounds of constraints/rate_mode.tcl match one only once the
# chains are stitched, which the flow does at the start of the clock-tree
# step. This session stitches them on 3_place.odb with flow/scan_stitch.tcl,
# as that step does, and writes 3_6_ci_stitched.odb for
# `signoff run --early`. No stage of the flow reads it. The cells that the
# stitching adds are placed but not legalized, which the early run does not
# judge beyond taps. The chains keep the placement order, since
# flow/scan_order.tcl needs the clock tree. Ports, gates and scan_in paths are
# the same in both orders.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# flow/scan_stitch.tcl writes scan_chains.txt beside the results. The clock
# tree step's list is kept where one exists, and this session's goes to
# 3_6_ci_scan_chains.txt.
set chains $::env(RESULTS_DIR)/scan_chains.txt
set kept $::env(RESULTS_DIR)/3_6_ci_scan_chains.kept
file delete $kept
if { [file exists $chains] } {
  file rename $chains $kept
}
source [file join [file dirname [info script]] scan_stitch.tcl]
file rename -force $chains $::env(RESULTS_DIR)/3_6_ci_scan_chains.txt
if { [file exists $kept] } {
  file rename $kept $chains
}

orfs_write_db $::env(RESULTS_DIR)/3_6_ci_stitched.odb

# Routing after the timing ECO
# flow/eco.tcl removed every signal wire, so the whole block is routed again,
# with the hold buffers of both flow/eco_hold.tcl sessions. This route draws
# the block's wires (the first route only gives the ECO its parasitics), so the
# keep-outs beside the supply pads on M4 and M3 stand for it
# (flow/pad_keepouts.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] pad_keepouts.tcl]
load_design 5_4_eco_shift.odb 5_1_grt.sdc

set keepouts [pad_keepouts_add]
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
pad_keepouts_remove $keepouts
if { ![design_is_routed] } {
  utl::error FLW 994 "The ECO left unrouted nets"
}

# Filler and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

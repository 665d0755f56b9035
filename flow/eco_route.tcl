# Routing after the timing ECO
# flow/eco.tcl removed every signal wire, so the whole block is routed again,
# with the hold buffers of both flow/eco_hold.tcl sessions.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_shift.odb 5_1_grt.sdc

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 994 "The ECO left unrouted nets"
}

# Filler and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

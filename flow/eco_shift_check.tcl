# Shift-mode hold on the second route
#
# flow/eco_hold.tcl repairs the shift mode before the second route, which can
# move a path by more than its margin. This session reads the slew stage's
# database with its SPEF (the slew stage swaps threshold voltages only, so
# the SPEF is the database's), constraints/shift.sdc and the libraries of
# flow/shift_mode.tcl, at the fast corner alone as the sign-off reads hold.
# Any endpoint under 0 ps stops the flow, with its paths in the log.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] shift_mode.tcl]
shift_mode_libraries
load_shift_mode 5_6_eco_slew.odb 5_6_eco_slew.spef 5_4_shift.sdc

report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
set failing [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
if { [llength $failing] > 0 } {
  foreach path_end [lrange $failing 0 4] {
    report_checks -to [$path_end pin] -path_delay min -format full_clock_expanded -digits 1
  }
  utl::error FLW 872 [format "Shift-mode hold on the second route: %d endpoints under 0 ps, worst %.1f ps" \
    [llength $failing] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
utl::info FLW 873 [format "Shift-mode hold on the second route: %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Extraction of the second route for the slew stage (flow/eco_slew.tcl)
#
# OpenRCX orders each net's wire as it extracts it and drops the detailed
# router's patch shapes (the RECT items of a DEF route) from the wire. On the
# gated design's second route that took out all 238,005 patches, and the
# layout that the slew stage first wrote after extracting broke the via
# enclosure and corner spacing rules thousands of times in the sign-off's
# routing and DRC checks. This session therefore writes the SPEF and no
# database, and the slew session reads the routed database afresh with it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc

# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_slew.spef

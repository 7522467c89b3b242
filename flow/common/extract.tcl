# -----------------------------------------------------------------------------
# extract.tcl: SPEF of the routed database, written in a session of its own
# -----------------------------------------------------------------------------
# extract_parasitics drops the router's patches from the database in memory,
# so the ECO reads this file and never extracts before it routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_routed.spef

# -----------------------------------------------------------------------------
# checks.tcl: markers, antennas and opens of the routed change
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_CHECKS_FROM) eco_0_start.sdc
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] .. flow common corner_spef.tcl]
source [file join [file dirname [info script]] .. flow gadwall eco_checks.tcl]

# The router's checker runs over the whole block, since the routers have
# left gaps and spacing faults beside an ECO without a marker of their own.
lassign [marker_nets eco] markers close
if {$markers} {
  utl::error FLW 860 "$markers markers of the router's checker after the ECO, on [lmap net $close { $net getName }]"
}
utl::info FLW 861 "no marker of the router's checker over the whole block"

# Antennas of the spliced wires
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_CHECKS_OUT)_antennas.log]
if {$antennas} {
  utl::error FLW 864 "$antennas nets break the antenna rule after the ECO"
}
utl::info FLW 865 "no antenna violation"

# Fill stays as released, since no cell moved.
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_db $::env(ECO_RESULTS)/$::env(ECO_CHECKS_OUT).odb
write_def $::env(ECO_RESULTS)/$::env(ECO_CHECKS_OUT).def

# Extraction drops the router's patches from the database in memory, so it
# runs after the database is written.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/$::env(ECO_CHECKS_OUT).spef
set open [open_nets $::env(ECO_RESULTS)/$::env(ECO_CHECKS_OUT).spef]
if {[llength $open]} {
  utl::error FLW 862 "[llength $open] nets open or partly extracted: [lmap net $open { $net getName }]"
}
utl::info FLW 863 "no net open in the extraction"

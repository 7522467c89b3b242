# -----------------------------------------------------------------------------
# eco_late.tcl: late round of the partition's ECO, on the ECO's extraction
# -----------------------------------------------------------------------------
# The ECO routes every SRAM net anew, and one of them came out at 64.89 fF
# against the SRAM output's limit of 64 fF in the partition trial after R17,
# where nothing checked the load after that routing. This round reads the
# ECO's own extraction at each corner's capacitance, raised by
# ECO_LATE_CAP_MARGIN percent: the flow's extraction read that net under
# 64 fF where sign-off read 64.88 fF. A driver over its capacitance limit
# so read gets a buffer beside its pin, and only the nets of the new and
# moved cells are routed again. With no driver over, the database stays as
# the ECO wrote it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] corner_spef.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_corner_spef $::env(RESULTS_DIR)/5_5_eco.spef
slack_summary "after the ECO"

# The check reads a copy of the extraction at the raised capacitance.
set check_spef $::env(RESULTS_DIR)/5_6_eco_late_check.spef
file copy -force $::env(RESULTS_DIR)/5_5_eco.spef $check_spef
set nominal $::corner_spef::scales
set raised {}
dict for {name scale} $nominal {
  dict set raised $name [expr {$scale * (1.0 + $::env(ECO_LATE_CAP_MARGIN) / 100.0)}]
}
set ::corner_spef::scales $raised
read_corner_spef $check_spef
set ::corner_spef::scales $nominal
set late [heavy_drivers $block]
utl::info FLW 988 "[llength $late] drivers over their capacitance limit less $::env(ECO_LATE_CAP_MARGIN)% after the ECO's routing"
if {[llength $late]} {
  read_corner_spef $::env(RESULTS_DIR)/5_5_eco.spef
  remove_fillers
  set before [cell_states $block]
  global_route -start_incremental
  set isolated [isolate_drivers $block $late eco_late_isolation]
  utl::info FLW 989 "$isolated drivers given a buffer in the late round"
  if {$isolated} {
    repair_timing_helper -setup -sequence "sizeup,swap" -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  legalize
  utl::info FLW 982 "[unroute_changed $block $before {}] nets routed again in the late round"
  route_changed
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb

  extract_corners
  slack_summary "after the late round"
  set left [heavy_drivers $block]
  if {[llength $left]} {
    utl::warn FLW 990 "[llength $left] drivers still over their capacitance limit after the late round"
  }
}

# -----------------------------------------------------------------------------
# eco_trunk.tcl: trunk nets of the ECO routed again under their rule
# -----------------------------------------------------------------------------
# The ECO routes every rule net that it touches as an ordinary wire
# (eco.tcl), which left clk_packer on R25 at 0.20 um on Metal2 and Metal3,
# 26 ps later and 53 ps slower at the slow corner. Here each of those nets
# gets its rule back, loses its wires and is routed alone from new guides.
# The router's checker over the whole block and the extraction must then
# find no marker and no open net, since the router has left gaps in rule
# nets without a marker before (R16, R17).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] .. common corner_spef.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]

# =============================================================================
# Rule nets of the ECO
# =============================================================================
set rule_nets {}
set stream [open $::env(RESULTS_DIR)/5_5_eco_rule_nets.txt]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign [split $line " "] name rule_name
  set net  [$block findNet $name]
  set rule [$block findNonDefaultRule $rule_name]
  if {$net eq "NULL" || $rule eq "NULL"} {
    utl::error FLW 989 "no net $name or rule $rule_name in the database"
  }
  lappend rule_nets $net $rule
}
close $stream
utl::info FLW 988 "[expr {[llength $rule_nets] / 2}] rule nets of the ECO: [lmap {net rule} $rule_nets { $net getName }]"
set drc_report $::env(REPORTS_DIR)/5_7_eco_trunk_drc.rpt
if {![llength $rule_nets]} {
  close [open $drc_report w]
  return
}

# =============================================================================
# Routing
# =============================================================================
remove_fillers
global_route -start_incremental
foreach {net rule} $rule_nets {
  $net setNonDefaultRule $rule
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pin [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set held [[$pin getInst] isDoNotTouch]
  [$pin getInst] setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  [$pin getInst] setDoNotTouch $held
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_trunk.rpt

detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_7_eco_trunk_antennas.log
if {![design_is_routed]} {
  utl::error FLW 993 "nets left unrouted after routing the rule nets"
}

# =============================================================================
# Checks
# =============================================================================
lassign [marker_nets trunk] markers close
if {$markers} {
  utl::error FLW 999 "$markers markers of the router's checker after routing the rule nets, on [lmap net $close { $net getName }]"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_7_eco_trunk.spef
set left [open_nets $::env(RESULTS_DIR)/5_7_eco_trunk.spef]
if {[llength $left]} {
  utl::error FLW 999 "[llength $left] nets open after routing the rule nets: [lmap net $left { $net getName }]"
}
utl::info FLW 988 "rule nets routed under their rule, no net open and no marker"

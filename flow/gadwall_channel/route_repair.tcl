# -----------------------------------------------------------------------------
# route_repair.tcl: timing repaired on extracted wires, then rerouted
# -----------------------------------------------------------------------------
# Routed wires came out well above the global route's estimate on the long
# nets from the south control registers and at the network's wide fanouts,
# so that timing met at global route failed once extracted. Setup and hold
# are therefore repaired once more on the extracted database, and the design
# is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join $::env(CLOCK_ROUTING_LAYERS) -]
set block [ord::get_db_block]

# The extractor's result reaches the timer only through a SPEF file.
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] .. common corner_spef.tcl]

proc extracted_timing {label} {
  set spef $::env(RESULTS_DIR)/5_4_route_repair.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corner_spef $spef
  utl::info FLW 950 [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# =============================================================================
# Repair
# =============================================================================
extracted_timing "routed"

# New buffers on a routed net would be planned along its global route, which
# a fresh session holds only in part (RSZ-0074), so setup is repaired by
# sizing and pin swaps alone. Hold buffers go at the endpoints. Without an
# incremental global route open, repair_timing crashes on the extracted
# database.
# Loads and slews first, with margins for sign-off's extraction: the bank
# outputs (A_DOUT) have a 64 fF limit and were over it by up to 26 fF.
remove_fillers
global_route -start_incremental
repair_design -cap_margin $::env(ROUTE_CAP_MARGIN) -slew_margin $::env(ROUTE_SLEW_MARGIN) -verbose
repair_timing_helper -setup -sequence "sizeup,swap" -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# Every signal wire is then taken out and the design is routed again along
# the guides. Detailed routing on top of its own wires does not converge
# here: it reads its off-grid access jogs at the banks' pins back as
# non-orthogonal wires (DRT-1010), and with those nets cleared it still
# counted over 200,000 violations an iteration.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 951 "$cleared nets to route again"

# =============================================================================
# Routing
# =============================================================================
set drc_report $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_repair_antennas.log
if {![design_is_routed]} {
  utl::error FLW 952 "nets left unrouted after the repair"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extracted_timing "repaired"

# -----------------------------------------------------------------------------
# eco.tcl: timing, port buffer and antenna ECO on the routed database
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X

proc slack_summary {label} {
  utl::info FLW 980 [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Each instance's master and place, to find what the ECO changed
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

read_spef $::env(RESULTS_DIR)/5_4_routed.spef
slack_summary "routed"
remove_fillers
set before [cell_states $block]
global_route -start_incremental

# =============================================================================
# Port buffers
# =============================================================================
# Sign-off wants a buffer between each port and its logic. An output port
# driven by anything else gets one beside the port.
set port_buffer [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  # Bus brackets stay out of the new names, which sign-off's parasitics
  # could not match to the netlist.
  set name [string map {[ _ ] {}} [$port getName]]
  set inst [odb::dbInst_create $block $port_buffer "${name}_port_buffer"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "${name}_port"]
  $port disconnect
  $port connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $port_net
  incr added
}
global_connect
utl::info FLW 981 "$added output ports given a buffer"

# =============================================================================
# Timing
# =============================================================================
# The routed database is repaired against the flow's extraction with a
# margin for sign-off's, which has read up to 0.5 ns more setup loss on the
# same paths. Sizing may leave the cell's footprint, since every changed net
# is routed again.
unset -nocomplain ::env(MATCH_CELL_FOOTPRINT)
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing_helper -setup -sequence "sizeup,swap,buffer" -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing_helper -hold

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# =============================================================================
# Routing of the changed nets
# =============================================================================
set after [cell_states $block]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Wires that end on a macro pin carry off-grid jogs that the router cannot
# read back (DRT-1010), so those nets are routed again as well.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 982 "[dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Antenna repair with a ratio margin, since sign-off's check has read a net
# at twice the ratio that check_antennas gave it
repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 983 "nets left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco.spef
read_spef $::env(RESULTS_DIR)/5_5_eco.spef
slack_summary "after the ECO"

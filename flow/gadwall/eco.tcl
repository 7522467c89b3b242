# -----------------------------------------------------------------------------
# eco.tcl: the top's repair on its routed and extracted database
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] .. common corner_spef.tcl]
source [file join [file dirname [info script]] .. .. eco trunk_hold.tcl]

proc slack_summary {label} {
  utl::info FLW 990 [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

read_corner_spef $::env(RESULTS_DIR)/5_4_routed.spef
slack_summary "routed"

# =============================================================================
# Trunk
# =============================================================================
# The detailed router rerouted pieces of trunk nets beside new cells and left
# gaps in them that it did not report (R16, R17), and trunk nets routed again
# at the default width lost their rule's width and spacing (R25, R26). The
# rule nets therefore keep their rule and their wires: the repair leaves
# their nets and cells alone, and they are held as special wires while the
# changed nets are routed.
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets $net
  }
}

set trunk_cells {}
foreach net $rule_nets {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set trunk_cells [$inst getName] $inst
    }
  }
}
set marked {}
foreach item [concat $rule_nets [dict values $trunk_cells]] {
  if {![$item isDoNotTouch]} {
    $item setDoNotTouch 1
    lappend marked $item
  }
}
utl::info FLW 996 "[llength $rule_nets] nets of a non-default rule and their [dict size $trunk_cells] cells kept\
  out of the repair"

# =============================================================================
# Repair
# =============================================================================
# Every placed cell is locked, so that detailed placement moves only the
# cells that the repair adds or resizes, and only their nets are routed
# again. The partition's ECO let placement move neighbours, which on the R15
# top rerouted 5,070 nets and left the detailed router above 4,000 markers.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
hold_nets $rule_nets
global_route -start_incremental

# The tree builder left u_stream_fifo/fetch_data_q[95] on an inner net of the
# clk_mem tree, 700 um from its driver, at 187 ps of slew at the typical
# corner against 150 ps (R17).
source [file join [file dirname [info script]] .. common clock_pin_buffers.tcl]
set clock_buffers [clock_pin_buffers $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_BUFFER)]
utl::info FLW 995 "[llength $clock_buffers] clock buffers before clock pins over $::env(ECO_CLOCK_SLEW) ns"

unset -nocomplain ::env(MATCH_CELL_FOOTPRINT)
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing_helper -setup -sequence "sizeup,swap,buffer" -setup_margin $::env(ECO_SETUP_MARGIN)

# A hold buffer that global route's repair put on a shared path left a nand4
# into 100 fF on an SRAM enable inside the margin (R17), which sizing cannot
# mend.
source [file join [file dirname [info script]] .. common isolate_slow_gates.tcl]
set isolated [isolate_slow_gates $::env(ECO_SETUP_MARGIN) $::env(ECO_PATH_SLEW) $::env(ECO_ISOLATION_BUFFER)]
utl::info FLW 994 "[llength $isolated] slow gates of failing paths given a buffer"
if {[llength $isolated]} {
  repair_timing_helper -setup -sequence "sizeup,swap" -setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_timing_helper -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# On the first build with spare islands a hold cell, a dlygate4sd3_1, drove
# two SRAM address pins at 0.64 ns of slew against 0.60.
source [file join [file dirname [info script]] .. common slew_buffers.tcl]
set slew_fixed [slew_buffers $::env(ECO_ISOLATION_BUFFER) eco_slew_buffer]
utl::info FLW 979 "[llength $slew_fixed] drivers of pins over their slew limit given a buffer"
slack_summary "repaired on extracted wires"
foreach item $marked {
  $item setDoNotTouch 0
}

# =============================================================================
# Placement
# =============================================================================
# New and resized cells keep ECO_TRUNK_CLEARANCE from the trunk's wires and
# cells, so that their nets find room beside the held wires. The blockages
# stay until the antenna repair has placed its diodes.
proc changed_cells {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

set changed [changed_cells $block $before]
foreach inst $changed {
  $inst setPlacementStatus PLACED
}
lassign [trunk_blockages $rule_nets $changed $::env(ECO_TRUNK_CLEARANCE)] blockages boxes
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_keep_out $changed $boxes

# =============================================================================
# Routing of the changed nets
# =============================================================================
set touched {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      utl::error FLW 976 "[$inst getName], which the ECO changed, lies on rule net [$net getName]"
    }
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 991 "[llength $changed] cells added or resized, [dict size $touched] nets routed again"
if {[dict size $touched] > $::env(ECO_MAX_NETS)} {
  utl::error FLW 992 "the ECO touches [dict size $touched] nets, over $::env(ECO_MAX_NETS): the cause lies upstream"
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
clear_access_points
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  clear_access_points
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
release_nets
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log

# Cells beside held wires fail the placement check's blocked layers, and
# cells under the keep-out fail it too, so the check follows the release.
check_placement -verbose
check_keep_out [changed_cells $block $before] $boxes
if {![design_is_routed]} {
  utl::error FLW 993 "nets left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco.spef
read_corner_spef $::env(RESULTS_DIR)/5_5_eco.spef
slack_summary "after the ECO"

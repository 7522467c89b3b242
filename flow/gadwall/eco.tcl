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
source [file join [file dirname [info script]] eco_checks.tcl]

proc slack_summary {label} {
  utl::info FLW 990 [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

read_corner_spef $::env(RESULTS_DIR)/5_4_routed.spef
slack_summary "routed"

# The detailed router rerouted pieces of trunk nets beside new cells under
# their non-default rule and left gaps in them that it did not report: two
# nets on R16, three on R17, open in sign-off's routing check and in LVS,
# with stubs under the minimum area. The nets keep their routed wires and
# lose the rule for the ECO, so that any piece routed again is an ordinary
# wire.
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets $net
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 996 "[llength $rule_nets] nets of a non-default rule routed as ordinary wires in the ECO"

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

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# =============================================================================
# Routing of the changed nets
# =============================================================================
set touched {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# The detailed router reroutes pieces of the clock trunk beside new cells.
# On R16 it left two trunk nets open with a Metal3 and a Metal5 stub under
# the minimum area, and reported no marker. A net of a non-default rule whose
# guides pass within ECO_NDR_REACH of a changed cell is routed again whole,
# from new guides.
set reach [ord::microns_to_dbu $::env(ECO_NDR_REACH)]
set boxes [lmap inst $changed { $inst getBBox }]
set trunk 0
foreach net $rule_nets {
  if {[dict exists $touched [$net getName]]} continue
  set near 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach cell $boxes {
      if {[$cell xMax] + $reach >= [$box xMin] && [$cell xMin] - $reach <= [$box xMax] &&
          [$cell yMax] + $reach >= [$box yMin] && [$cell yMin] - $reach <= [$box yMax]} {
        set near 1
        break
      }
    }
    if {$near} break
  }
  if {$near} {
    dict set touched [$net getName] $net
    incr trunk
    # A pin connected again marks the net for the incremental global route,
    # so that its guides are drawn anew round the changed cells. With its old
    # guides the detailed router left gaps in such nets (R17).
    set pin [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    if {$pin ne ""} {
      set held [[$pin getInst] isDoNotTouch]
      [$pin getInst] setDoNotTouch 0
      $pin disconnect
      $pin connect $net
      [$pin getInst] setDoNotTouch $held
    }
  }
}
utl::info FLW 991 "[llength $changed] cells added or resized, [dict size $touched] nets routed again, $trunk of them of a non-default rule"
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
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 993 "nets left unrouted after the ECO"
}

write_session
read_corner_spef $::env(RESULTS_DIR)/5_5_eco.spef
slack_summary "after the ECO"

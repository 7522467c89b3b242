# -----------------------------------------------------------------------------
# eco_opens.tcl: nets that the ECO's routing left open or too close, routed
# again
# -----------------------------------------------------------------------------
# The detailed router reported no marker on R22's ECO, yet left a gap in
# clk_mem_trunk between trunk_clk_mem_west_macros_11/A and the rest of the
# net, with a Metal3 stub under the minimum area at each end. Sign-off found
# it open in its routing check and partly annotated in its parasitics. This
# session reads the ECO's extraction and takes every net whose driver the
# extraction leaves without parasitics, or with some loads missing, as open.
#
# On R24 the router's incremental run again reported no marker, yet left a
# TopMetal1 via pad of u_stream_fifo/net7646 1.01 um from a TopMetal1 wire of
# u_stream_fifo/g_sram[3].u_sram/net4538, against the layer's 1.64 um. The
# router's checker, run over the whole block on that database, reports it. This
# session therefore also runs that checker and takes every net that one of its
# markers names.
#
# Each such net loses its wires, a pin is connected again so that the
# incremental global route draws new guides for it, and the net is routed
# again. The checker and the extraction of the result are read once more; a
# marker or a net still open stops the flow. With no net taken, the database
# stays as the ECO wrote it. It runs in a session of its own, since extraction
# drops the router's patches from the database in memory.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] .. common corner_spef.tcl]

source [file join [file dirname [info script]] eco_checks.tcl]

set open [open_nets $::env(RESULTS_DIR)/5_5_eco.spef]
utl::info FLW 998 "[llength $open] nets open or partly extracted after the ECO: [lmap net $open { $net getName }]"
lassign [marker_nets eco] markers close
utl::info FLW 998 "$markers markers of the router's checker after the ECO, on [llength $close] nets: [lmap net $close { $net getName }]"
foreach net $close {
  if {$net ni $open} {
    lappend open $net
  }
}
if {[llength $open]} {
  remove_fillers
  global_route -start_incremental
  foreach net $open {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set pin [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    if {$pin ne ""} {
      set held [[$pin getInst] isDoNotTouch]
      [$pin getInst] setDoNotTouch 0
      $pin disconnect
      $pin connect $net
      [$pin getInst] setDoNotTouch $held
    }
  }
  route_session again $::env(REPORTS_DIR)/5_5_eco_drc.rpt "routing again"
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
  utl::info FLW 998 "no net open and no marker after routing again"
}

# -----------------------------------------------------------------------------
# post_cts.tcl: clock balance, then timing repair on the tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/gadwall_channel/clock_balance.tcl

# =============================================================================
# Timing repair
# =============================================================================
# Sign-off's extraction has read about 12% more capacitance than the
# placement estimates, so setup is repaired with a margin.
repair_timing_helper -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing_helper -hold

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
clock_parasitics

lassign [flop_target $port_net] target earliest latest
utl::info FLW 932 [format "clock at the slow corner after repair, on global routes: flops %.3f to %.3f ns (target %.3f, skew %.3f)" \
  $earliest $latest $target [expr {$latest - $earliest}]]
report_worst_slack -max
report_worst_slack -min
report_tns

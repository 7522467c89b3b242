# -----------------------------------------------------------------------------
# estimate_gap.tcl: global-route estimate against extraction, endpoint by endpoint
# -----------------------------------------------------------------------------
# Run twice in openroad, once for each source of parasitics:
#   GAP_SOURCE=grt:  GAP_ODB=5_1_grt.odb, global route again, estimate
#   GAP_SOURCE=spef: GAP_ODB=5_3_fillcell.odb, GAP_SPEF=5_4_routed.spef
# Each run writes the slow-corner setup slack of every endpoint in GAP_OUT;
# scripts/estimate_gap.py then compares the two files.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_kit/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $::env(GAP_PARTITION_LIB)
read_db $::env(GAP_ODB)
read_sdc $::env(GAP_SDC)
set ::env(PLATFORM_DIR) $platform
if {[info exists ::env(GAP_RC)]} {
  source $::env(GAP_RC)
} else {
  source [file join [file dirname [info script]] .. flow gadwall set_rc.tcl]
}
source [file join [file dirname [info script]] .. flow common corner_spef.tcl]
set_propagated_clock [all_clocks]

switch $::env(GAP_SOURCE) {
  grt {
    source $::env(GAP_FASTROUTE)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  spef {
    read_corner_spef $::env(GAP_SPEF) slow
  }
  default {
    error "estimate_gap: GAP_SOURCE must be grt or spef"
  }
}

set out [open $::env(GAP_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [$path pin]]
  puts $out "$pin [format %.4f [sta::time_sta_ui [$path slack]]]"
}
close $out

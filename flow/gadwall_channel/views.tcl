# -----------------------------------------------------------------------------
# views.tcl: timing view of one corner and the abstract
# -----------------------------------------------------------------------------
# One corner is loaded per session. With several loaded, every view gets the
# slow corner's clock-to-output, which would hide hold misses at the top.
set corner   $::env(VIEW_CORNER)
set results  $::env(VIEW_RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist

# =============================================================================
# Libraries of the corner
# =============================================================================
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib sram_corner
read_liberty $platform/lib/$cell_lib
read_liberty $sram_kit/lib/${sram}_$sram_corner.lib

# =============================================================================
# Routed database and constraints
# =============================================================================
read_db $results/6_final.odb
read_spef $results/6_final.spef

# The view's SDC has no port drivers, because write_timing_model would count
# the driving cell into every arc.
set sdc_in  [open $::env(VIEW_SDC) r]
set sdc_out [open $results/gadwall_channel_view.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
source $results/gadwall_channel_view.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# =============================================================================
# Views
# =============================================================================
write_timing_model -library_name gadwall_channel_$corner -cell_name gadwall_channel \
  $results/gadwall_channel_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/gadwall_channel.lef
}

# -----------------------------------------------------------------------------
# partition_views.tcl: early abstract and timing view of the partition
# -----------------------------------------------------------------------------
# One corner is loaded per session. With several loaded, every view gets the
# slow corner's clock-to-output, which would hide hold misses at the top.
set corner   $::env(VIEW_CORNER)
set out      $::env(VIEW_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist

# =============================================================================
# Libraries of the corner
# =============================================================================
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib   typ_1p20V_25C}
}
lassign [dict get $corner_libs $corner] cell_lib sram_corner
read_liberty $platform/lib/$cell_lib
read_liberty $sram_kit/lib/${sram}_$sram_corner.lib

# =============================================================================
# Partition database and constraints
# =============================================================================
read_db $::env(VIEW_SOURCE)

# The view is written without the SDC's port drivers, because
# write_timing_model would count the driving cell into every arc.
set sdc_in  [open $::env(VIEW_SDC) r]
set sdc_out [open $out/gadwall_channel_view.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
read_sdc $out/gadwall_channel_view.sdc
source $platform/setRC.tcl

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { set placed 1; break }
}
if {$placed} { estimate_parasitics -placement }
set_clock_latency -source 0 [all_clocks]

# =============================================================================
# Views
# =============================================================================
write_timing_model -library_name gadwall_channel_$corner -cell_name gadwall_channel \
  $out/gadwall_channel_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/gadwall_channel.lef
}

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

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { set placed 1; break }
}
if {$placed} { estimate_parasitics -placement }
set_clock_latency -source 0 [all_clocks]

# =============================================================================
# Clock latency inside the partition
# =============================================================================
# A database with a clock tree is timed with it. One without a tree, whose
# clock port still reaches the registers directly, is given the latency that
# the specification plans for the partition's tree (section 8) at this
# corner, so that the view's arcs and the top's trunk count it.
set planned_latency [dict get $::env(VIEW_PLANNED_LATENCY) $corner]
set direct 0
foreach iterm [[[$block findBTerm clk_smp] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] || [$master isBlock]} { incr direct }
}
set clock_tree [expr {$direct <= 8}]
if {$clock_tree} {
  set_propagated_clock [all_clocks]
  set times [lmap {pin corners} [dict get [::clock_arrival::latencies] clk_smp] {
    sta::time_sta_ui [lindex [dict values $corners] 0]
  }]
  set latency [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  set basis measured
} else {
  set_clock_latency $planned_latency [all_clocks]
  set latency [list $planned_latency $planned_latency]
  set basis planned
}

# =============================================================================
# Views
# =============================================================================
set library $out/gadwall_channel_$corner.lib
write_timing_model -library_name gadwall_channel_$corner -cell_name gadwall_channel $library

# The clock pin carries the internal latency as clock tree path arcs, which
# the top's timing reports and trunk report read.
source flow/common/clock_tree_arcs.tcl
add_clock_tree_arcs $library clk_smp {*}$latency

set record [open $out/gadwall_channel_${corner}_clock.json w]
puts $record [format {{"source": "%s", "clock_tree": %s, "basis": "%s", "internal_latency_ns": [%.4f, %.4f]}} \
  $::env(VIEW_SOURCE) [expr {$clock_tree ? "true" : "false"}] $basis {*}$latency]
close $record

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/gadwall_channel.lef
}

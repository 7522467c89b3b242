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
source [file join [file dirname [info script]] .. common corner_spef.tcl]
read_corner_spef $results/6_final.spef $corner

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
set library $results/gadwall_channel_$corner.lib
write_timing_model -library_name gadwall_channel_$corner -cell_name gadwall_channel $library

# Internal latency of the flops, banks and clock gates left out
set times {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set time [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
      lappend times $time
    }
  }
}
if {![llength $times]} {
  error "views: no flop clock arrivals"
}
set low  [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
source flow/common/clock_tree_arcs.tcl
add_clock_tree_arcs $library clk_smp $low $high
utl::info FLW 970 [format "%s view: %d flops, internal latency %.3f to %.3f ns" $corner [llength $times] $low $high]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/gadwall_channel.lef
}

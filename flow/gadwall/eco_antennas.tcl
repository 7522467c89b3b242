# -----------------------------------------------------------------------------
# eco_antennas.tcl: diodes beside the top SRAMs' clock pins
# -----------------------------------------------------------------------------
# A FIFO SRAM's clock leaf can come down from TopMetal2, which alone joins it
# to its driver, so the SRAM's clock gate sees the lower plates unguarded
# (205.6 on TopMetal1 at g_sram[0]'s B_CLK in R52, against 200). The guards
# before global routing leave clock nets alone, so each clock pin of a top
# SRAM gets a diode beside it here, and its leaf is routed again whole.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db    [ord::get_db]
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] .. common corner_spef.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]
source [file join [file dirname [info script]] antenna_guard.tcl]

set master [$db findMaster $::env(ANTENNA_GUARD_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 871 "no master $::env(ANTENNA_GUARD_CELL)"
}
set offset [ord::microns_to_dbu $::env(ANTENNA_GUARD_OFFSET)]
set reach  [ord::microns_to_dbu $::env(ANTENNA_GUARD_REACH)]

remove_fillers
global_route -start_incremental

# SRAM clock pins
set added {}
set nets  {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match $::env(ANTENNA_CLOCK_GUARD_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$pin isInputSignal]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      utl::error FLW 870 "no pin shape for [$inst getName]/[[$pin getMTerm] getName]"
    }
    lassign [guard_outside $box $x $y $offset] x y
    if {[guard_present $net $master $x $y $reach]} {
      continue
    }
    lappend added [guard_add $block $master $net $x $y clock_input]
    dict set nets [$net getName] $net
  }
}

# Nets of the changes, routed again whole
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
legalize_new $added
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 874 [format "%s on %s at (%.2f, %.2f) um" [$inst getName] \
    [[[$inst findITerm A] getNet] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
if {[llength $added]} {
  guard_report $added
}

route_session antennas $::env(REPORTS_DIR)/5_9_eco_antennas_drc.rpt "the SRAM clock diodes"
utl::info FLW 876 "[llength $added] diodes at SRAM clock pins, [dict size $nets] nets routed again"

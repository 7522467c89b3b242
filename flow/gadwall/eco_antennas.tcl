# -----------------------------------------------------------------------------
# eco_antennas.tcl: diodes beside the top SRAMs' clock pins
# -----------------------------------------------------------------------------
# A FIFO SRAM's clock leaf can come down from TopMetal2, which alone joins it
# to its driver, so the SRAM's clock gate sees the lower plates unguarded
# (205.6 on TopMetal1 at g_sram[0]'s B_CLK in R52, against 200). The guards
# before global routing leave clock nets alone, so each clock pin of a top
# SRAM gets a diode beside it here, and its leaf is routed again whole.
#
# Where global routing's antenna repair put a second diode on a net whose
# guard the legalizer had placed beyond the reach, the wire to the diodes
# joined the gate only on Metal4 (rb_in[10] in R52, 203.5 on Metal3). A net
# with two or more diodes, none within ANTENNA_GUARD_REACH of a gate, and
# with its gates within ANTENNA_STRAY_SHORT of its source loses its diodes
# and is routed again, since its own wire is too short to reach the ratio.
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
set short  [ord::microns_to_dbu $::env(ANTENNA_STRAY_SHORT)]

# Diodes on the net, or 0 where one lies within reach of a gate
proc far_diodes {net master reach} {
  set diodes {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $master} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend gates $iterm
    }
  }
  foreach diode $diodes {
    lassign [$diode getLocation] x y
    foreach gate $gates {
      lassign [$gate getAvgXY] found px py
      if {abs($px - $x) + abs($py - $y) <= $reach} {
        return 0
      }
    }
  }
  return [llength $diodes]
}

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

# Stray diodes: two or more on a short net, none within reach of a gate
set stray {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[$inst getMaster] ne $master || $inst in $added} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  lassign [$inst getLocation] x y
  set source {}
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set gates {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $master} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      utl::error FLW 870 "no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[$iterm isOutputSignal]} {
      set source [list $px $py]
    } elseif {[$iterm isInputSignal]} {
      lappend gates [list $px $py]
    }
  }
  if {![llength $gates] || ![llength $source]} {
    continue
  }
  lassign $source sx sy
  set nearest {}
  set spread 0
  foreach gate $gates {
    lassign $gate px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
    set spread [expr {max($spread, abs($px - $sx) + abs($py - $sy))}]
  }
  if {$nearest > $reach && $spread <= $short && [far_diodes $net $master $reach] >= 2} {
    lappend stray $inst
    dict set nets [$net getName] $net
    utl::info FLW 875 [format "%s removed from %s, %.1f um from its nearest gate, gates within %.1f um of the source" \
      [$inst getName] [$net getName] [ord::dbu_to_microns $nearest] [ord::dbu_to_microns $spread]]
  }
}
foreach inst $stray {
  odb::dbInst_destroy $inst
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
utl::info FLW 876 "[llength $added] diodes at SRAM clock pins, [llength $stray] stray diodes removed, [dict size $nets] nets routed again"

# -----------------------------------------------------------------------------
# eco_guards.tcl: antenna guards after the ECO
# -----------------------------------------------------------------------------
# The ECO's buffers and delay cells put some guarded pins on new nets, whose
# diodes stay behind on the old ones. antenna_guard.tcl is run again on the
# repaired database and gives a diode to each pin that has none on its net.
# The new diodes are legalized with every other cell held, and their nets are
# routed again whole (route_session in eco_checks.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] .. common corner_spef.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]
source [file join [file dirname [info script]] antenna_guard.tcl]

remove_fillers
global_route -start_incremental

# Here any diode on a pin's net counts as its guard, so that the diodes that
# the legalizer put beyond the reach before routing get no second one.
set reach $::env(ANTENNA_GUARD_REACH)
set ::env(ANTENNA_GUARD_REACH) 100000
set added [guard_all]
set ::env(ANTENNA_GUARD_REACH) $reach

# Nets of the new diodes, routed again whole
set nets {}
foreach inst $added {
  set net [[$inst findITerm A] getNet]
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

legalize_new $added
if {[llength $added]} {
  guard_report $added
}
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 874 [format "%s on %s at (%.2f, %.2f) um" [$inst getName] \
    [[[$inst findITerm A] getNet] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

route_session guards $::env(REPORTS_DIR)/5_8_eco_guards_drc.rpt "the antenna guards"
utl::info FLW 873 "[llength $added] antenna guards on [dict size $nets] nets after the ECO, no marker and no open net"

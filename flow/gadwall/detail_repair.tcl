# -----------------------------------------------------------------------------
# detail_repair.tcl: one sizing round after legalization
# -----------------------------------------------------------------------------
# The legalizer moves the repeaters that repair put over the partition row
# to the nearest rows, at its ends. Their drivers are sized again for the
# wire that they then see. No buffer is added, since a new one would land
# over the row again.
estimate_parasitics -placement
repair_timing_helper -setup -sequence "sizeup,swap"
detailed_placement
estimate_parasitics -placement

# Cells that buffering and repair added since the grid was built take their
# supplies here. global_connect skips dont_touch cells, which are already
# connected.
global_connect

# Spare islands stay where legalization put them. The tree builder's own
# legalization spread an island in the south-west corner over 54 um.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_island* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
utl::info FLW 866 "$held spare cells held in place"

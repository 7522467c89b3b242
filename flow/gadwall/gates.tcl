# -----------------------------------------------------------------------------
# gates.tcl: regional gates, drivers and enable flops at the root
# -----------------------------------------------------------------------------
source $::env(TOP_PLAN)/plan.tcl
set block [ord::get_db_block]

foreach entry $::gadwall_plan::fixed {
  lassign $entry name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "gates: $name is not in the netlist" }
  if {[[$inst getMaster] isBlock]} continue

  # A standard cell takes the orientation of the row it stands in.
  set y_dbu [ord::microns_to_dbu $y]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y_dbu} { set orient [$row getOrient]; break }
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
}

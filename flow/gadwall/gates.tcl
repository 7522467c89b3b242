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

# Port buffers split from their far loads by floorplan.tcl stand in the top
# row at their pins.
foreach far [$block getInsts] {
  if {![regexp {^(input\d+)_far$} [$far getName] -> name]} continue
  set buffer [$block findInst $name]
  set pin_x ""
  foreach iterm [$buffer getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach bterm [[$iterm getNet] getBTerms] { set pin_x [[[lindex [$bterm getBPins] 0] getBBox] xMin] }
  }
  if {$pin_x eq ""} { error "gates: port buffer $name reaches no port" }
  set top_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} continue
    if {$top_row eq "" || [$box yMin] > [[$top_row getBBox] yMin]} { set top_row $row }
  }
  set site [[$top_row getSite] getWidth]
  set origin [[$top_row getBBox] xMin]
  $buffer setOrient [$top_row getOrient]
  $buffer setLocation [expr {$origin + (($pin_x - $origin) / $site) * $site}] [[$top_row getBBox] yMin]
  $buffer setPlacementStatus LOCKED
}

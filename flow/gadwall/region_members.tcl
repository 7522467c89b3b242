# -----------------------------------------------------------------------------
# region_members.tcl: new cells inside a region join its group
# -----------------------------------------------------------------------------
# Tie cells, port buffers and the buffers that repair adds belong to no
# group. The legalizer keeps such cells out of every region and would carry
# them far from the registers they serve, so each one that stands in a
# region joins that region's group first.
set block [ord::get_db_block]
set areas {}
foreach region [$block getRegions] {
  if {![llength [$region getGroups]]} continue
  foreach box [$region getBoundaries] {
    lappend areas $box [lindex [$region getGroups] 0]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {[$inst getPlacementStatus] in {LOCKED FIRM}} continue
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach {box group} $areas {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "region_members: $joined cells joined the region they stand in"

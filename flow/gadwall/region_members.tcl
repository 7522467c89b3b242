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

# A member that crosses its region's edge is moved just inside it. When the
# legalizer cannot place one member of a group near its place, it packs the
# whole group against the region's edges instead: one FIFO gate that joined
# the packer across its west edge emptied the middle of the packer's region
# and carried spare islands 4 and 5 69 to 91 um from their places (R43).
set core       [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc region_snap {value origin pitch up} {
  set steps [expr {double($value - $origin) / $pitch}]
  set steps [expr {$up ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$origin + $steps * $pitch}]
}
set moved 0
foreach {box group} $areas {
  foreach inst [$group getInsts] {
    if {![$inst isPlaced] || [$inst getPlacementStatus] in {LOCKED FIRM FIXED COVER}} continue
    set cell [$inst getBBox]
    lassign [$inst getLocation] x y
    set width  [expr {[$cell xMax] - [$cell xMin]}]
    set height [expr {[$cell yMax] - [$cell yMin]}]
    set new_x $x
    set new_y $y
    if {[$cell xMin] < [$box xMin]} {
      set new_x [region_snap [$box xMin] [$core xMin] $site_width 1]
    } elseif {[$cell xMax] > [$box xMax]} {
      set new_x [region_snap [expr {[$box xMax] - $width}] [$core xMin] $site_width 0]
    }
    if {[$cell yMin] < [$box yMin]} {
      set new_y [region_snap [$box yMin] [$core yMin] $row_height 1]
    } elseif {[$cell yMax] > [$box yMax]} {
      set new_y [region_snap [expr {[$box yMax] - $height}] [$core yMin] $row_height 0]
    }
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
}
puts "region_members: $moved members moved inside their region's edge"

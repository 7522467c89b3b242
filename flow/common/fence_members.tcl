# -----------------------------------------------------------------------------
# fence_members.tcl: ungrouped cells join the region around them
# -----------------------------------------------------------------------------
# Port buffers and the buffers that placement and repair add belong to no
# group, and the legalizer keeps every region to its own group. Below the top
# of the regions every row belongs to one, so a cell left there, inside a
# region, over a macro or in its halo, would have to be carried further than
# the legalizer moves a cell. It joins the region it is in or nearest to.
set block  [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  if {![llength [$region getGroups]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences $box [lindex [$region getGroups] 0]
  }
}

set fenced_top 0
foreach {box group} $fences {
  set fenced_top [expr {max($fenced_top, [$box yMax])}]
}

proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {hypot($dx, $dy)}]
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]

  set nearest  NULL
  set shortest 1e30
  foreach {box group} $fences {
    set gap [box_distance $box $x $y]
    if {$gap < $shortest} {
      set shortest $gap
      set nearest  $group
    }
  }
  if {$nearest ne "NULL" && ($shortest == 0 || $y < $fenced_top)} {
    $nearest addInst $inst
    incr joined
  }
}
utl::info FLW 906 "$joined cells joined the region they lie in or nearest to"

# A member left outside its region throws the legalizer off for the whole
# group, so members are pulled inside their region's box first.
set pulled 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr pulled
      }
    }
  }
}
utl::info FLW 914 "$pulled region members pulled inside their region"

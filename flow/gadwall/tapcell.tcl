# -----------------------------------------------------------------------------
# tapcell.tcl: rows cut under macros and out of the keep-outs
# -----------------------------------------------------------------------------
# The kit has no tap or end cells. Rows are cut under the macros and out of
# the plan's keep-outs: the channels, the bands under the partitions' south
# pins and the room for the trunk root.
source $::env(TOP_PLAN)/plan.tcl
# No halo, so that the rows north of the partitions keep their full height
# for the sample buffers.
cut_rows -halo_width_x 0 -halo_width_y 0

set block [ord::get_db_block]
foreach area $::gadwall_plan::row_keepouts {
  lassign [lmap value $area { ord::microns_to_dbu $value }] x1 y1 x2 y2
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $y2 || [$bounds yMax] <= $y1} continue
    if {[$bounds xMin] >= $x2 || [$bounds xMax] <= $x1} continue
    set site  [$row getSite]
    set step  [$site getWidth]
    set name  [$row getName]
    set orient [$row getOrient]
    set left  [$bounds xMin]
    set right [$bounds xMax]
    set y     [$bounds yMin]
    odb::dbRow_destroy $row
    if {$x1 - $left >= $step} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL \
        [expr {($x1 - $left) / $step}] $step
    }
    if {$right - $x2 >= $step} {
      set start [expr {$left + (($x2 - $left + $step - 1) / $step) * $step}]
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL \
        [expr {($right - $start) / $step}] $step
    }
  }
}

# -----------------------------------------------------------------------------
# tapcell.tcl: rows cut under macros and out of the keep-outs
# -----------------------------------------------------------------------------
# The kit has no tap or end cells. Rows are cut under the macros and out of
# the plan's keep-outs: the channels, the bands under the partitions' south
# pins, the room for the trunk root, the first row above each partition, and
# a halo round each of the top's SRAMs.
source $::env(TOP_PLAN)/plan.tcl
# No halo here, so that the channels between the partitions keep their width.
cut_rows -halo_width_x 0 -halo_width_y 0

# A row that starts on a partition's north edge puts half of its Metal1
# rail over the partition's obstruction, which sign-off read as four shorts
# (R12). That row is cut over each partition, which leaves three rows
# north of it.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepouts $::gadwall_plan::row_keepouts
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  set box [$inst getBBox]
  lappend keepouts [lmap value [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $row_height}]] {
    ord::dbu_to_microns $value
  }]
}

# Cells that abut an SRAM's edge break the kit's well, implant and Metal1
# spacing rules against the SRAM's own shapes (R12: 12 rules along the FIFO
# banks' south and east edges). Rows keep the halo of MACRO_PLACE_HALO from
# each SRAM, as in the partition.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}] \
                         [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
                         [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}] \
                         [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]]
}

foreach area $keepouts {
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

# -----------------------------------------------------------------------------
# open_fences.tcl: fences removed once the placement is final
# -----------------------------------------------------------------------------
# The fences steer placement only. From global routing on, the legalizer just
# fits repair buffers and antenna diodes beside their nets, and repair_antennas
# legalizes its diodes inside the command, where no hook can add them to a
# fence first. A diode left ungrouped inside a bank channel cannot leave it
# (DPL-0036), so the groups and regions are taken out before the router.
set block [ord::get_db_block]
set groups  [llength [$block getGroups]]
set regions [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 940 "$groups groups and $regions regions removed before global routing"

# -----------------------------------------------------------------------------
# global_route.tcl: regions opened and boundary diodes placed before routing
# -----------------------------------------------------------------------------
# The regions steer placement only. Hold buffers that repair adds after
# global routing joined no group and could not be legalized beside the
# regions (DPL-0036), so they are taken out first.
set block   [ord::get_db_block]
set regions [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 961 "$regions regions removed before global routing"

source $::env(TOP_FLOW)/antenna_guard.tcl

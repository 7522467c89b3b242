# -----------------------------------------------------------------------------
# global_route.tcl: regions opened and antenna guards placed before routing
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
set guards [guard_all]
global_connect
detailed_placement
check_placement -verbose
guard_report $guards

# Trunk nets
# The trunk's nets are dont_touch from the tree on, which stops antenna
# repair from adding a diode to them (ODB-0373). The flag is cleared once the
# guards are placed. Repair leaves clock nets alone in any case.
set released 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
utl::info FLW 962 "$released dont_touch nets released for antenna repair"

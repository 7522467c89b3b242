# -----------------------------------------------------------------------------
# preserve.tcl: regional gates kept through buffer removal
# -----------------------------------------------------------------------------
# The floorplan and the timing-driven placer strip buffers, and the drive
# buffer of a regional gate is one. The drivers are marked dont_touch first.
# The gate cell itself stays free, so that repair may still buffer the
# test_mode and enable nets into it.
source $::env(TOP_PLAN)/plan.tcl
set block [ord::get_db_block]

foreach name $::gadwall_plan::kept {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "preserve: $name is not in the netlist" }
  $inst setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# check_supplies.tcl: every supply net in one piece
# -----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning \
    -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}

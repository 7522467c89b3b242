# -----------------------------------------------------------------------------
# idle_power_estimate.tcl: top netlist and placement parasitics from a database
# -----------------------------------------------------------------------------
# Run in openroad with IDLE_POWER_ODB, IDLE_POWER_NETLIST and IDLE_POWER_SPEF
# set.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2

# =============================================================================
# Design
# =============================================================================
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(IDLE_POWER_ODB)

write_verilog $::env(IDLE_POWER_NETLIST)

# =============================================================================
# Parasitics
# =============================================================================
# trunk_estimate writes the placement estimate to TRUNK_SPEF with the trunk
# nets redrawn on their TopMetal1 rule. It writes no file when the design
# has no trunk net, so the plain estimate is written then.
source [file join [file dirname [info script]] .. flow gadwall set_rc.tcl]
file delete -force $::env(IDLE_POWER_SPEF)
set ::env(TRUNK_SPEF) $::env(IDLE_POWER_SPEF)
trunk_estimate
if {![file exists $::env(IDLE_POWER_SPEF)]} {
  estimate_parasitics -placement -spef_file $::env(IDLE_POWER_SPEF)
}

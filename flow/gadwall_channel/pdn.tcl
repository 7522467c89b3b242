# -----------------------------------------------------------------------------
# pdn.tcl: rails, straps and bank grid of the channel
# -----------------------------------------------------------------------------

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
# Metal5 straps run between two rails and cover none, because a strap over a
# rail either blocks that rail's via stack to TopMetal1 or, joined to it,
# needs a via bar the width of the core that walls off Metal2 and Metal4.
set row      3.78
set rail     0.44
set m5_width 2.0
set tm_width 3.0
set pitch    [expr {20 * $row}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail -followpins

add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $pitch \
  -offset  [expr {$row / 2}] \
  -spacing [expr {5 * $row - $m5_width}]

# TopMetal1 straps run the full height and are the partition's supply pins.
add_pdn_stripe -grid core -layer TopMetal1 -width $tm_width -pitch $pitch \
  -offset 10.0 -spacing [expr {$pitch / 2 - $tm_width}] -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# =============================================================================
# Bank grid
# =============================================================================
# The banks' VDD!, VDDARRAY! and VSS! pins stand upright on Metal4. Metal5
# straps cross them often enough to meet both the periphery and the array
# parts of every supply column.
set bank_pitch 20.0

define_pdn_grid -name bank -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width $m5_width -pitch $bank_pitch \
  -offset 2.0 -spacing [expr {$bank_pitch / 2 - $m5_width}]
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

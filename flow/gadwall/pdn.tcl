# -----------------------------------------------------------------------------
# pdn.tcl: power grid of the block top
# -----------------------------------------------------------------------------
source $::env(TOP_PLAN)/plan.tcl

# =============================================================================
# Global connections
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# global_connect skips dont_touch instances, so the regional gates are freed
# for it and marked again.
set kept [lsearch -all -inline -not -exact [lmap inst [[ord::get_db_block] getInsts] {
  expr {[$inst isDoNotTouch] ? $inst : ""}
}] ""]
foreach inst $kept { $inst setDoNotTouch 0 }
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
# TopMetal2 straps run over the whole block, partitions included, and are
# its supply pins. They stay under 5 um wide, so that the kit's spacing rule
# for wide TopMetal2 never applies beside them. One pair lies in the rows
# north of the partitions. The rails reach TopMetal1 through via stacks.
# Metal5 straps in this grid left rails between them that pdngen could not
# repair (PDN-0179), so Metal5 carries only the SRAM grids.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -spacing 2.28 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid top -layer TopMetal2 -width $::gadwall_plan::tm2_width \
  -spacing $::gadwall_plan::tm2_spacing -pitch $::gadwall_plan::tm2_pitch \
  -offset $::gadwall_plan::tm2_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# =============================================================================
# Partitions
# =============================================================================
# Each partition's supply pins are its TopMetal1 straps, joined to the
# block's TopMetal2 straps where they cross.
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_MASTER) -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# =============================================================================
# SRAMs
# =============================================================================
# The SRAM supply pins run upright on Metal4. Metal5 stripes cross them and
# reach the core grid's TopMetal1.
define_pdn_grid -name srams -macro -cells $::env(SRAM_MASTER) -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.00 -spacing 2.00 -pitch 15.12 -offset 4.00
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

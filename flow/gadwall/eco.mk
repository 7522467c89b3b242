# -----------------------------------------------------------------------------
# eco.mk: settings of the top's repair on the routed database
# -----------------------------------------------------------------------------
# Margins in ns and percent. The ECO stops where it would route more nets
# than the limit, since that many repairs point to a cause upstream. Routing
# the changed nets again took 0.067 to 0.117 ns of setup on the first builds
# with spare islands.
export ECO_SETUP_MARGIN   = 0.15
export ECO_HOLD_MARGIN    = 0.05
export ECO_CAP_MARGIN     = 20
export ECO_SLEW_MARGIN    = 15
export ECO_ANTENNA_MARGIN = 60
export ECO_MAX_NETS       = 600

# Gates of paths inside the setup margin with a slower output edge (ns) get a
# buffer beside them.
export ECO_PATH_SLEW        = 0.40

# Clock pins over this slew (ns) at the slow corner get a buffer beside
# them. Sign-off's limit is 150 ps at the typical corner, where slews run
# about a sixth below the slow corner's.
export ECO_CLOCK_SLEW       = 0.17
export ECO_CLOCK_BUFFER     = sg13g2_buf_4
export ECO_ISOLATION_BUFFER = sg13g2_buf_4

# Nets of a non-default rule that pass this close (um) to a changed cell are
# routed again whole.
export ECO_NDR_REACH      = 10

# Partition inputs that get a delay cell in front of them after the ECO, for
# hold as flat timing sees it (eco_flat_hold.tcl)
export ECO_FLAT_HOLD      = $(TOP_FLOW)/flat_hold.txt

# Top SRAM masters whose clock pins get a diode after the ECO, and the
# source-to-gate distance (um) under which a net's far diodes are removed
# (eco_antennas.tcl)
export ANTENNA_CLOCK_GUARD_MASTERS = RM_IHPSG13_2P_*
export ANTENNA_STRAY_SHORT         = 80.0

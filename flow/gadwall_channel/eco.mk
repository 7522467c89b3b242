# -----------------------------------------------------------------------------
# eco.mk: settings of the partition's ECO on the routed database
# -----------------------------------------------------------------------------
# The flow read the worst setup path 0.4 to 0.5 ns better than sign-off
# until its SPEF was read at sign-off's capacitance of each corner (R9 to
# R11), so the ECO now keeps a small margin only. Antenna repair takes nets
# within the margin (%) of the limit.
export ECO_PORT_BUFFER     = sg13g2_buf_2
export ECO_SETUP_MARGIN    = 0.15
export ECO_CAP_MARGIN      = 25
export ECO_SLEW_MARGIN     = 15
export ECO_ANTENNA_MARGIN  = 60

# Clock pins over this slew at the slow corner get a buffer beside them.
# Sign-off's limit is 150 ps at the typical corner, where slews run about a
# sixth below the slow corner's.
export ECO_CLOCK_BUFFER    = sg13g2_buf_4
export ECO_CLOCK_SLEW      = 0.17

# Gates of paths inside the setup margin with a slower output edge than this
# get a buffer beside them.
export ECO_PATH_SLEW       = 0.40
export ECO_ISOLATION_BUFFER = sg13g2_buf_4

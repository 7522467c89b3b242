# -----------------------------------------------------------------------------
# eco.mk: settings of the partition's ECO on the routed database
# -----------------------------------------------------------------------------
# The flow read the worst setup path 0.4 to 0.5 ns better than sign-off
# until its SPEF was read at sign-off's capacitance of each corner (R9 to
# R11), so the ECO now keeps a small margin only. Routing the ECO's nets
# again still took up to 0.18 ns from a network path that the repair had
# left at +0.15 ns. Antenna repair takes nets within the margin (%) of the
# limit.
export ECO_PORT_BUFFER     = sg13g2_buf_2
export ECO_SETUP_MARGIN    = 0.25
export ECO_CAP_MARGIN      = 25
export ECO_SLEW_MARGIN     = 15
export ECO_ANTENNA_MARGIN  = 60

# The late round reads the ECO's extraction this much (%) above each
# corner's capacitance when it looks for drivers over their limit.
export ECO_LATE_CAP_MARGIN = 5

# Clock pins over this slew at the slow corner get a buffer beside them.
# Sign-off's limit is 150 ps at the typical corner, where slews run about a
# sixth below the slow corner's. The tree keeps every clock pin under it, so
# a buffer added here points to a tree that needs mending, and it moves its
# flops to the late end of the spread.
export ECO_CLOCK_BUFFER    = sg13g2_buf_4
export ECO_CLOCK_SLEW      = 0.17

# Gates of paths inside the setup margin with a slower output edge than this
# get a buffer beside them. The sync clears from rst_smp_n end in a21oi_2
# gates on 45 fF of wire at 0.36 ns, which sign-off's derate on the port's
# whole launch clock read 0.2 ns worse than the ECO's extraction.
export ECO_PATH_SLEW       = 0.30
export ECO_ISOLATION_BUFFER = sg13g2_buf_4

# -----------------------------------------------------------------------------
# eco.mk: settings of the partition's ECO on the routed database
# -----------------------------------------------------------------------------
# The flow's extraction read the worst setup path 0.4 to 0.5 ns better than
# sign-off's (R9: -0.33 against -0.84 ns; after an ECO with a 0.6 ns margin,
# +0.30 against -0.08 ns), so the ECO repairs to a margin above that.
# Antenna repair takes nets within the margin (%) of the limit.
export ECO_PORT_BUFFER     = sg13g2_buf_2
export ECO_SETUP_MARGIN    = 0.80
export ECO_CAP_MARGIN      = 25
export ECO_SLEW_MARGIN     = 15
export ECO_ANTENNA_MARGIN  = 60

# -----------------------------------------------------------------------------
# eco.mk: settings of the top's ECO on the routed database
# -----------------------------------------------------------------------------
# The same script as the partition's, with the top's margins. Output ports
# driven straight by a partition pin or a scan_out gate get a buffer.
TOP_ECO_SETTINGS = ECO_PORT_BUFFER=sg13g2_buf_2 \
                   ECO_SETUP_MARGIN=0.20 \
                   ECO_CAP_MARGIN=25 \
                   ECO_SLEW_MARGIN=15 \
                   ECO_ANTENNA_MARGIN=60

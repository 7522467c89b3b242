# -----------------------------------------------------------------------------
# eco.mk: settings of the top's ECO on the routed database
# -----------------------------------------------------------------------------
# The top's ECO runs flow/common/eco.tcl, as the partition's does. R12 had
# no repair after routing and sign-off read 96 pins over their slew limit
# and 58 over their load, on FIFO nets that routing made longer than the
# global route's estimate. The settings reach the script through the
# environment of its one command, since the partition's are exported.
# New nets have no wire until they are routed again, so repair sized their
# drivers for none: a trial ECO on the R12 top put buf_1 repeaters on FIFO nets
# that then came out 200 to 340 fF long. The top's ECO leaves out the two
# smallest buffers (the platform's list is appended to this one).
TOP_ECO_ENV = DONT_USE_CELLS='sg13g2_buf_1 sg13g2_buf_2' \
              ECO_PORT_BUFFER=sg13g2_buf_2 \
              ECO_SETUP_MARGIN=0.20 \
              ECO_CAP_MARGIN=25 \
              ECO_SLEW_MARGIN=15 \
              ECO_ANTENNA_MARGIN=60 \
              ECO_CLOCK_BUFFER=sg13g2_buf_4 \
              ECO_CLOCK_SLEW=0.17 \
              ECO_PATH_SLEW=0.40 \
              ECO_ISOLATION_BUFFER=sg13g2_buf_4

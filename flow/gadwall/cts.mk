# -----------------------------------------------------------------------------
# cts.mk: ORFS settings of the top from the clock tree on
# -----------------------------------------------------------------------------

# =============================================================================
# Clock trunk and tree
# =============================================================================
# trunk.tcl builds the trunk, its taps and delay chains before the tree, and
# post_cts.tcl trims the chains once the tree is built and repairs timing.
# Targets are at the slow corner.
export LAYER_PARASITICS_FILE   = $(TOP_FLOW)/set_rc.tcl
export PRE_CTS_TCL             = $(TOP_FLOW)/trunk.tcl
export POST_CTS_TCL            = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1

export TRUNK_CORNER            = slow
export TRUNK_GATE_DRIVER       = sg13g2_buf_16
export TRUNK_ROOT_BUFFER       = sg13g2_buf_8
export TRUNK_HEAD_BUFFER       = sg13g2_buf_16
export TRUNK_TAP_BUFFER        = sg13g2_buf_8
export TRUNK_CHAIN_BUFFER      = sg13g2_buf_2
# The clk_mem east branch gets a repeater at least every this many um.
export TRUNK_REPEATER_BUFFER   = sg13g2_buf_16
export TRUNK_REPEATER_SPACING  = 1000
export TRUNK_NDR_WIDTH         = Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40 TopMetal1 3.28 TopMetal2 4.00
export TRUNK_NDR_SPACING       = Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.28 TopMetal2 4.00

# The regional gates are aimed 0.10 ns inside the early end of their 1.5 to
# 2.0 ns window; the trunk delivers them up to 0.14 ns after the aim (R21).
# A partition's flops lie its internal latency behind its clock port, which
# its Liberty view gives as clock tree path arcs, or 2.0 ns as planned. With
# the partition's tree of R20 (2.42 ns inside), gates aimed at 1.75 ns put
# the latest top flop at 5.069 ns against the 5.1 ns limit (R21), and at
# 5.141 ns with the smaller tree buffers below.
export TRUNK_GATE_LATENCY      = 1.60
export TRUNK_PARTITION_LATENCY = 2.0

# First guesses for the delay below a tap, the extra delay of an inferred
# gate and the delay of one chain buffer. The chains are trimmed on the
# built tree.
export TRUNK_TREE_ESTIMATE     = 0.50
export TRUNK_GATE_ESTIMATE     = 0.30
export TRUNK_STEP_ESTIMATE     = 0.11

# The tree is built of sg13g2_buf_4 and sg13g2_buf_8. With the tool's
# choice, all 467 tree buffers were sg13g2_buf_16, whose internal power took
# 7.4 of the idle window's 46.9 mW (R21); with these two sizes idle power
# fell from 15.40% to 14.08% of full load on the same placement.
export CTS_TREE_BUFFERS        = sg13g2_buf_4 sg13g2_buf_8

# The IHP fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE        = 8
export CTS_CLUSTER_DIAMETER    = 60
export CTS_BUF_DISTANCE        = 100

# Flops further apart than this (um) on one leaf net get leaf buffers of
# their own.
export CLOCK_LEAF_SPAN         = 400

# =============================================================================
# Timing repair
# =============================================================================
export HOLD_SLACK_MARGIN       = 0.10

# Placement estimates with the trunk wires priced on top metal, written
# here as SPEF by set_rc.tcl.
export TRUNK_SPEF              = $(OBJECTS_DIR)/trunk_estimate.spef

# =============================================================================
# Routing
# =============================================================================
# Diodes guard the hardened blocks' pins and the input ports' loads
# (antenna_guard.tcl). Offset, reach and short in um: a pin with a diode on
# its net within the reach gets no other, and a port's load within the short
# distance of the port gets none. Beside the SRAMs' row keep-outs the
# legalizer puts a diode up to 60 um from the pin that it guards.
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/global_route.tcl
export ANTENNA_GUARD_CELL      = sg13g2_antennanp
export ANTENNA_GUARD_OFFSET    = 2.0
export ANTENNA_GUARD_REACH     = 60.0
export ANTENNA_GUARD_SHORT     = 20.0

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Plain fill after detailed routing. Decap cells break M1.b on this kit.
export FILL_CELLS              = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

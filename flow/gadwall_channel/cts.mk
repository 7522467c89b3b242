# -----------------------------------------------------------------------------
# cts.mk: ORFS settings of the channel from the clock tree on
# -----------------------------------------------------------------------------

# =============================================================================
# Clock tree
# =============================================================================
# The IHP fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100

export PRE_CTS_TCL          = $(CHANNEL_FLOW)/pre_cts.tcl

# Clock nets are routed on these layers, and priced on them from the tree on.
# The platform's clock wire estimate (2.5 ohm/um) left the tree's balance
# 0.4 ns off once routed.
export CLOCK_ROUTING_LAYERS = Metal4 Metal5
export CHANNEL_SHIFT_CLOCK  = clk_shift

# The reset is rebuilt as a tree of at most 8 loads a buffer before the
# clock tree, since the placer's fanout chain misses recovery. Roots further
# than the repeat distance (um) from the port get a repeater.
export RESET_TREE_PORT          = rst_smp_n
export RESET_TREE_FANOUT        = 8
export RESET_TREE_ROOT_BUFFER   = sg13g2_buf_16
export RESET_TREE_REPEAT        = 600
export RESET_TREE_LEAF_BUFFER   = sg13g2_buf_4
export RESET_TREE_BRANCH_BUFFER = sg13g2_buf_8

# Timing is repaired in the hook, once the SDC has been read again on the
# built tree and the port budgets count from the mean clock arrival. ORFS
# unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(CHANNEL_FLOW)/post_cts.tcl
export CHANNEL_SDC          = constraints/gadwall_channel.sdc
export HOLD_SLACK_MARGIN    = 0.05
export CTS_SETUP_MARGIN     = 0.10

# Flops on a branch net of the tree, or on a leaf net longer than the span
# (um), are put behind leaf buffers in clusters of the tree's size and
# diameter.
export CLOCK_LEAF_BUFFER        = sg13g2_buf_16
export CLOCK_LEAF_SPAN          = 150

# The balance reads the slow corner on global routes, with the clock
# layers' capacitance (pF/um) fitted to the extraction of 77 routed clock
# nets. The platform gives Metal5 0.086.
export CLOCK_PORT               = clk_smp
export CLOCK_BALANCE_CAPACITANCE = Metal4 1.31E-04 Metal5 1.65E-04

# Ungated leaves earlier than this quantile of the ungated flops by more
# than half a step (ns) get a delay buffer, for up to the given rounds.
export CLOCK_DELAY_BUFFER       = sg13g2_buf_4
export CLOCK_DELAY_STEP         = 0.10
export CLOCK_DELAY_QUANTILE     = 0.95
export CLOCK_DELAY_ROUNDS       = 3

# Clock gates whose flops miss the ungated flops' median by more than the
# tolerance (ns) move to a tap within reach (um) whose nets stay under the
# slew (ns), each micron counted as the given cost (ns), or get delay
# buffers when early.
export CLOCK_BALANCE_TOLERANCE  = 0.04
export CLOCK_BALANCE_REACH      = 250
export CLOCK_BALANCE_WIRE_COST  = 0.0004
export CLOCK_BALANCE_SLEW       = 0.10
export CLOCK_BALANCE_ROUNDS     = 4

# A gate left over this slew (ns) after the balance gets a delay buffer of
# its own. Routed slews on detoured nets came out at up to twice the global
# route's figure (0.091 against 0.197 ns).
export CLOCK_GATE_SLEW          = 0.085

# Gate groups with paths inside this slack (ns) are aimed off the median by
# up to the skew limit (ns), towards the side with more slack.
export CLOCK_SKEW_SLACK         = 0.30
export CLOCK_SKEW_LIMIT         = 0.25

# The banks are clocked this far ahead of the gates' target, and no further
# ahead of the latest flop than the skew limit. Their clock pins count in the
# partition's 0.6 ns of skew, so the limit leaves 0.2 ns for routing; the
# read path keeps over 1 ns of slack. Each bank gets its own clock buffer.
export SRAM_CLOCK_PINS          = A_CLK B_CLK
export SRAM_CLOCK_LEAD          = 0.15
export SRAM_CLOCK_SKEW          = 0.40
export SRAM_CLOCK_BUFFER        = sg13g2_buf_8
export SRAM_CLOCK_BUFFER_DELAY  = 0.12

# =============================================================================
# Routing
# =============================================================================
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/global_route.tcl

# Repair on extracted wires, with margins (ns and percent) for sign-off's
# own extraction.
export ROUTE_SETUP_MARGIN   = 0.10
export ROUTE_CAP_MARGIN     = 25
export ROUTE_SLEW_MARGIN    = 15

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Plain fill after detailed routing. Decap cells break M1.b on this kit.
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

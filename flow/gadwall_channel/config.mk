# -----------------------------------------------------------------------------
# config.mk: ORFS settings of the channel partition
# -----------------------------------------------------------------------------

# =============================================================================
# Design
# =============================================================================
export DESIGN_NAME     = gadwall_channel
export DESIGN_NICKNAME = gadwall_channel
export PLATFORM        = ihp-sg13g2

# The Makefile passes the RTL list and the folder for generated plans.
export VERILOG_FILES   = $(CHANNEL_RTL)
export SDC_FILE        = constraints/gadwall_channel.sdc

CHANNEL_FLOW           = flow/gadwall_channel
COMMON_FLOW            = flow/common

# =============================================================================
# Libraries
# =============================================================================
export SRAM_MASTER     = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_KIT               = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_KIT)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS       = $(SRAM_KIT)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_KIT)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_KIT)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_KIT)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Both corners are repaired, and synthesis maps against the slow one.
export CORNERS              = slow fast
export LIB_FILES            = $(SLOW_LIB_FILES)

# =============================================================================
# Synthesis
# =============================================================================
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIERARCHICAL   = 1
export SYNTH_SCRIPT         = $(COMMON_FLOW)/synth.tcl
export ABC_AREA             = 1

# Enables of at least this many flops get a clock gate, whose test input is
# joined to scan_en in the floorplan.
export CLOCK_GATE_CELL      = sg13g2_slgcp_1
export CLOCK_GATE_PORTS     = GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN  = SCE
export CLOCK_GATE_MIN_FLOPS = 8

# =============================================================================
# Floorplan
# =============================================================================
# outline on the top's grid of 0.48 um sites and 3.78 um rows
export CHANNEL_SITES        = 2091
export CHANNEL_ROWS         = 425
export CHANNEL_MARGIN_SITES = 10
export CHANNEL_MARGIN_ROWS  = 2

# bank column, channel above each bank and least width of the east column
export CHANNEL_BANK_CHANNEL = 80
export CHANNEL_EAST_COLUMN  = 290
export CHANNEL_HALO         = 4.80 3.78
export MACRO_PLACE_HALO     = $(CHANNEL_HALO)

# Utilization is standard cells without fill plus macros over the core. The
# tree and repair add 15 to 20 % to the cells after placement.
export CHANNEL_UTIL_TARGET  = 48
export CHANNEL_UTIL_MARGIN  = 2
export CHANNEL_GROWTH_MIN   = 15
export CHANNEL_GROWTH_MAX   = 20

export PRE_FLOORPLAN_TCL    = $(CHANNEL_FLOW)/plan.tcl
export POST_FLOORPLAN_TCL   = $(CHANNEL_FLOW)/floorplan.tcl
export REMOVE_ABC_BUFFERS   = 1
export MAKE_TRACKS          = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL        = $(COMMON_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export CHANNEL_PIN_LAYER    = Metal4

# Cells within two register stages and 12 hops of a bank, and 3 hops nearer
# to it than to any other bank, are fenced into its channel. Cells within 4
# hops of two banks or more go to the column east of the banks.
export BANK_FENCE_STAGES    = 2
export BANK_FENCE_HOPS      = 12
export BANK_FENCE_MARGIN    = 3
export BANK_FENCE_SHARED_HOPS = 4
export BANK_FENCE_MAX_FANOUT = 32

export TAPCELL_TCL          = $(CHANNEL_FLOW)/tapcell.tcl
export PDN_TCL              = $(CHANNEL_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(COMMON_FLOW)/check_supplies.tcl

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY        = 0.60
export GPL_ROUTABILITY_DRIVEN = 1

# The placer's own repair stops on a net of the scan_en tree with RSZ-2008
# once the regions exist, so timing is repaired after placement instead.
export GPL_TIMING_DRIVEN    = 0

export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/global_place.tcl
export POST_RESIZE_TCL      = $(CHANNEL_FLOW)/resize.tcl

# Spare islands are placed after global placement, ahead of the chains
export SPARE_PLAN           = $(CHANNEL_FLOW)/spares.txt
export SPARE_REGIONAL_GATES = none

# ten chains of at most 400 flops, stitched along the placement
export SCAN_CHAINS          = 10
export SCAN_MAX_LENGTH      = 400
export SCAN_STRIP           = 30.24
export SCAN_PORT_BUFFER     = sg13g2_buf_1
export SCAN_OUT_GATE        = sg13g2_and2_1

# Nets into the channels from past a bank get a buffer beside the channel.
# Clock nets are left to the tree.
export BANK_TAP_BUFFER      = sg13g2_buf_2
export BANK_TAP_SKIP_PINS   = CLK A_CLK B_CLK

# Settings from the clock tree on
include $(CHANNEL_FLOW)/cts.mk

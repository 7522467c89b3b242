# -----------------------------------------------------------------------------
# config.mk: ORFS settings of the block top
# -----------------------------------------------------------------------------

# =============================================================================
# Design
# =============================================================================
export DESIGN_NAME     = gadwall
export DESIGN_NICKNAME = gadwall
export PLATFORM        = ihp-sg13g2

# gadwall.mk passes the file list, the partition's views and the plan folder.
export VERILOG_FILES   = $(TOP_RTL)
export SDC_FILE        = constraints/gadwall.sdc
export TOP_SDC         = $(SDC_FILE)

export TOP_FLOW        = flow/gadwall
COMMON_FLOW            = flow/common

# =============================================================================
# Libraries
# =============================================================================
export SRAM_MASTER      = RM_IHPSG13_2P_256x32_c2_bm_bist
export PARTITION_MASTER = gadwall_channel
SRAM_KIT                = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_KIT)/lef/$(SRAM_MASTER).lef \
                              $(PARTITION_LEF)
export ADDITIONAL_GDS       = $(SRAM_KIT)/gds/$(SRAM_MASTER).gds \
                              $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_KIT)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib \
                              $(PARTITION_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_KIT)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib \
                              $(PARTITION_FAST_LIB)
export ADDITIONAL_TYP_LIBS  = $(SRAM_KIT)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib \
                              $(PARTITION_TYP_LIB)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Both corners are repaired, and synthesis maps against the slow one.
export CORNERS         = slow fast
export LIB_FILES       = $(SLOW_LIB_FILES)

# =============================================================================
# Synthesis
# =============================================================================
# The partition and the SRAM enter as Liberty cells, so slang takes them as
# black boxes.
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIERARCHICAL   = 1
export SYNTH_SCRIPT         = $(COMMON_FLOW)/synth.tcl
export ABC_AREA             = 1

export CLOCK_GATE_CELL      = sg13g2_slgcp_1
export CLOCK_GATE_PORTS     = GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN  = SCE
export CLOCK_GATE_MIN_FLOPS = 8

# =============================================================================
# Floorplan
# =============================================================================
# flow/gadwall/floorplan.py writes the outline, the macro and pin places,
# the regions and keep-outs into the plan folder.
-include $(TOP_PLAN)/plan.mk

export MAKE_TRACKS          = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL        = $(COMMON_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal2

# The regional gates and their drivers are marked dont_touch before the
# floorplan strips the synthesis buffers.
export REMOVE_ABC_BUFFERS   = 1

# Repair built the packer's fanout trees from the smallest buffer, ten
# stages deep (R15), so it starts from buf_2.
export DONT_USE_CELLS       = sg13g2_buf_1
export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/preserve.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
export DONT_BUFFER_PORTS    = 1
export POST_TAPCELL_TCL     = $(TOP_FLOW)/gates.tcl
export MACRO_PLACE_HALO     = 4.80 3.78
export TAPCELL_TCL          = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW)/check_supplies.tcl

# =============================================================================
# Placement
# =============================================================================
# The outline is set by its aspect ratio, not by the cells, so the units sit
# in their regions at a moderate local density.
export PLACE_DENSITY          = 0.55
export GPL_ROUTABILITY_DRIVEN = 1

# The timing-driven placer's rebuffering stops on the domain reset nets
# (RSZ-2008, wire step options empty), so buffering and sizing are left to
# the resize step after global placement.
export GPL_TIMING_DRIVEN      = 0

# The detailed-placement optimizer left cells off the site grid beside the
# fixed gates and enable flops at the root (DPL-0006), so only the
# legalizer runs.
export ENABLE_DPO             = 0
export PRE_RESIZE_TCL         = $(TOP_FLOW)/resize.tcl
export REPAIR_WIRE_LENGTH     = 800
export CROSSING_WIRE_LENGTH   = 2000
export CROSSING_PORTS         = smp_trig_lane* smp_trig_valid rst_smp_n
# The read-back corridor's 272 nets run 5 mm from the west stage to the
# east stage of the read-back pipe and toggle in the idle window. Under the
# general limit they took 1,648 repeaters, which drew 18.8 mW of the idle
# window's 50.9 mW (R19) against 561 at 2,000 um (R15).
export CROSSING_DRIVERS       = u_readback_pipe/west_q*
export POST_RESIZE_TCL        = $(TOP_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/detail_repair.tcl
export SETUP_SLACK_MARGIN     = 0.05

# Spare islands are placed ahead of the chains. A spare flop behind a
# regional gate takes its region's clock, as every flop of that region does.
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/global_place.tcl
export SPARE_PLAN             = $(TOP_FLOW)/spares.txt
export SPARE_REGIONAL_GATES   = u_gate_*/u_gate

# The top's own flops form eight chains on scan_in[47:40], each in one clock
# domain. The clocks are listed from bit 40 up, and constraints/gadwall.sdc
# times each chain's ports against the same clock.
export SCAN_FIRST_BIT         = 40
export SCAN_CHAIN_CLOCKS      = clk_smp clk_smp clk_smp clk_cfg clk_mem clk_mem clk_mem clk_mem
export SCAN_MAX_LENGTH        = 400
export SCAN_STRIP             = 60.48
export SCAN_SYNC_FIRST_STAGE  = */stage1_q*
export SCAN_PORT_BUFFER       = sg13g2_buf_1
export SCAN_OUT_GATE          = sg13g2_and2_1
export SCAN_OUT_BUFFER        = sg13g2_buf_2

# =============================================================================
# Clock trunk, tree and routing
# =============================================================================
# These settings live in a file of their own, so that a change to them
# reruns the flow from the clock tree on.
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/eco.mk

# -----------------------------------------------------------------------------
# layout.mk: functional ECO on the released routed top
# -----------------------------------------------------------------------------

# =============================================================================
# Folders and sessions
# =============================================================================
ECO_BUILD        ?= build/eco
ECO_SOURCES      ?= $(ECO_BUILD)/src
ECO_RTL    = $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
ECO_SYNTH_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/gadwall/base
ECO_RESULTS       = $(ECO_BUILD)/results/ihp-sg13g2/gadwall/eco
ECO_LOGS   = $(ECO_BUILD)/logs/ihp-sg13g2/gadwall/eco
ECO_REPORTS       = $(ECO_BUILD)/reports/ihp-sg13g2/gadwall/eco
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_TIMES        ?= $(ECO_BUILD)/stage_times.txt
ECO_LAYOUT_CHECKS = $(ECO_BUILD)/checks

# The ECO's sessions run at a thread count of their own, since placement and
# routing repeat only at a fixed count.
ECO_NUM_CORES     = 6

ECO_SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_BUILD) \
                   NUM_CORES=$(ECO_NUM_CORES) TOP_RTL="$(ECO_RTL)"
ECO_ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_BUILD) FLOW_VARIANT=eco \
                   NUM_CORES=$(ECO_NUM_CORES)

.PHONY: eco-synth eco-layout eco-top eco-trunk eco-layout-clean signoff-eco handoff-eco

# =============================================================================
# Synthesis of the patched sources
# =============================================================================
# The patched copy is synthesised alone, by the top's script and settings,
# and never writes into the release's build.
$(ECO_STAMPS)/synth.hash: eco-sources FORCE
	$(call content_stamp,$@,$(ECO_RTL) $(TOP_CONFIG) constraints/gadwall.sdc flow/common/synth.tcl \
	       $(PARTITION_VIEW_FILES),)

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash $(if $(wildcard $(ECO_SYNTH_RESULTS)/1_2_yosys.v),,FORCE)
	$(call timed,$(ECO_TIMES),synth,$(ECO_SYNTH_ORFS) do-yosys-canonicalize do-yosys)
	cp $< $@

eco-synth: $(ECO_STAMPS)/synth.done

# =============================================================================
# Cones into the released database
# =============================================================================
# The cones of the new and changed registers are taken from the patched
# netlist down to released registers, ports and macro pins. The record-end
# cone of the sequencer stays out of the patch: it reads about 96 register
# bits and would add some 60 gates where the register file derives its event
# from RECORDS_DONE.
ECO_CONE_KEEP_OUT = u_record_sequencer/*
ECO_SCAN_MAP      = sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2
ECO_STDCELL_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $(PARTITION_SLOW_LIB)
ECO_CONE_VIEWS    = --liberty $(ECO_STDCELL_LIB) --macros $(ECO_MACRO_LIBS)

ECO_INPUTS = eco/layout.mk eco/cone_patch.py eco/trunk_nets.tcl eco/netlist.tcl eco/trunk_hold.tcl \
             eco/place.tcl eco/route.tcl eco/splice.tcl eco/checks.tcl flow/gadwall/eco_checks.tcl \
             scripts/trunk_wires.tcl eco/trunk_compare.sh

# The released top is taken by the content of its files, not by its stamps.
# Its eco.hash names the top ECO's scripts as they stood at its build, which
# later commits split, so a dependence on its stamps would route the release
# again.
ECO_START_FILES = $(addprefix $(TOP_RESULTS)/,1_2_yosys.v 5_3_fillcell.odb 6_final.odb 6_final.sdc 6_final.spef)

$(ECO_STAMPS)/start.hash: FORCE
	@for file in $(ECO_START_FILES); do \
	  test -s $$file || { echo "eco: no released $$file (make top-final)"; exit 1; }; \
	done
	$(call content_stamp,$@,$(ECO_START_FILES),)

$(ECO_STAMPS)/layout.hash: $(ECO_STAMPS)/synth.done $(ECO_STAMPS)/start.hash FORCE
	$(call content_stamp,$@,$(ECO_INPUTS),$(ECO_STAMPS)/synth.done $(ECO_STAMPS)/start.hash)

ECO_PATCH_JSON   = $(ECO_RESULTS)/eco_patch.json
ECO_TRUNK_NETS   = $(ECO_RESULTS)/eco_trunk_nets.txt
ECO_TRUNK_SOURCE = $(TOP_RESULTS)/5_3_fillcell.odb

$(ECO_STAMPS)/netlist.done: $(ECO_STAMPS)/layout.hash
	@mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT_CHECKS)
	$(PYTHON) eco/cone_patch.py patch --released $(TOP_RESULTS)/1_2_yosys.v --patched $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	  --scan-map $(ECO_SCAN_MAP) --keep-out '$(ECO_CONE_KEEP_OUT)' --json $(ECO_PATCH_JSON) $(ECO_CONE_VIEWS) \
	  | tee $(ECO_LAYOUT_CHECKS)/cones.txt
	$(OPENROAD) -exit -no_init -threads $(ECO_NUM_CORES) eco/trunk_nets.tcl > $(ECO_RESULTS)/eco_trunk_nets.log
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(ECO_RESULTS)/eco_0_start.spef
	$(call timed,$(ECO_TIMES),netlist,$(ECO_ORFS) run RUN_SCRIPT=eco/netlist.tcl RUN_LOG_NAME_STEM=eco_1_netlist)
	cat $(ECO_RESULTS)/eco_1_netlist.txt
	cp $< $@

# =============================================================================
# Placement, clock and scan
# =============================================================================
# New cells keep ECO_TRUNK_KEEP_OUT (um) from the trunk's wires and cells.
# Nets of more pins than ECO_NET_PINS do not pull the start places, and a
# clock leaf takes a new flop only while it stays under the Liberty limit of
# eight loads.
ECO_TRUNK_KEEP_OUT = 5
ECO_NET_PINS       = 30
ECO_LEAF_FANOUT    = 7

# New loads that take a released net past the Liberty fanout limit move
# behind a buffer. The new cones' data pins are timed on the released
# extraction and get delay cells up to ECO_HOLD_GUARD (ns): the flow's
# 0.05 ns margin and as much again for the new wires that this timing
# leaves out.
ECO_MAX_FANOUT     = 8
ECO_FANOUT_BUFFER  = sg13g2_buf_2
ECO_HOLD_CELL      = sg13g2_dlygate4sd3_1
ECO_HOLD_CELLS     = 3
ECO_HOLD_GUARD     = 0.10

$(ECO_STAMPS)/place.done: $(ECO_STAMPS)/netlist.done
	$(call timed,$(ECO_TIMES),place,$(ECO_ORFS) run RUN_SCRIPT=eco/place.tcl RUN_LOG_NAME_STEM=eco_2_place)
	cat $(ECO_RESULTS)/eco_2_place.txt
	cp $< $@

# =============================================================================
# Routing, checks and fill
# =============================================================================
# The touched nets, and the released nets whose wires cover a new cell, are
# routed in a scratch session from the placed DEF, where every other net is
# held as special wires with its patches. A second session routes them
# again with the held nets that the first one's markers name, off the trunk
# and without ports. Their wires alone are then spliced into the placed
# database, so that no other wire moves. The router's checker over the
# whole block and the extraction's open nets must then be none.
ECO_ROUTE_ITERATIONS = 20

# Released nets with a Metal1, Via1 or Metal2 shape within ECO_PIN_CLEARANCE
# (um) of a new cell are routed again with the touched nets.
ECO_PIN_CLEARANCE    = 0.48

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/place.done
	$(call timed,$(ECO_TIMES),route_1,$(ECO_ORFS) run RUN_SCRIPT=eco/route.tcl RUN_LOG_NAME_STEM=eco_3_route_1 ECO_ROUTE_ROUND=1)
	$(call timed,$(ECO_TIMES),route_2,$(ECO_ORFS) run RUN_SCRIPT=eco/route.tcl RUN_LOG_NAME_STEM=eco_3_route_2 ECO_ROUTE_ROUND=2)
	cp $< $@

$(ECO_STAMPS)/splice.done: $(ECO_STAMPS)/route.done
	$(call timed,$(ECO_TIMES),splice,$(ECO_ORFS) run RUN_SCRIPT=eco/splice.tcl RUN_LOG_NAME_STEM=eco_3_splice)
	cp $< $@

$(ECO_STAMPS)/checks.done: $(ECO_STAMPS)/splice.done
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/5_route.sdc
	$(call timed,$(ECO_TIMES),checks,$(ECO_ORFS) run RUN_SCRIPT=eco/checks.tcl RUN_LOG_NAME_STEM=eco_4_checks)
	cp $< $@

# =============================================================================
# Final report, GDS and netlist
# =============================================================================
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/checks.done
	$(call timed,$(ECO_TIMES),final_report,$(ECO_ORFS) do-finish)
	$(call timed,$(ECO_TIMES),gds,$(ECO_ORFS) do-gds)
	$(PYTHON) scripts/gds_no_dates.py $(ECO_RESULTS)/6_final.gds
	$(call stage_hashes,$(ECO_BUILD),$(ECO_RESULTS),6_final.odb 6_final.gds 6_final.v)
	cp $< $@

eco-layout: $(ECO_STAMPS)/final.done

# =============================================================================
# Trunk and netlist checks
# =============================================================================
# The trunk's wires, slew and insertion on the release and on the ECO, the
# trunk report on the ECO's extraction, and every register's next state in
# the ECO's netlist against the patched synthesis. The compare's own cases
# come first.
eco-trunk: $(ECO_STAMPS)/final.done
	@mkdir -p $(ECO_LAYOUT_CHECKS)
	bash eco/trunk_compare.sh $(ECO_TRUNK_NETS) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(PARTITION_DIR) $(ECO_LAYOUT_CHECKS)/trunk_wires
	$(PYTHON) scripts/trunk_report.py --odb $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
	  --views $(PARTITION_DIR) --corners slow fast --json $(ECO_LAYOUT_CHECKS)/trunk_final.json \
	  | tee $(ECO_LAYOUT_CHECKS)/trunk_final.txt

eco-top: $(ECO_STAMPS)/final.done
	@mkdir -p $(ECO_LAYOUT_CHECKS)
	bash tests/cone_compare_bad.sh
	$(PYTHON) eco/cone_patch.py compare --released $(ECO_RESULTS)/6_final.v --patched $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	  $(ECO_CONE_VIEWS) | tee $(ECO_LAYOUT_CHECKS)/registers.txt
	$(MAKE) --no-print-directory eco-trunk

# =============================================================================
# Own checks on the ECO's layout
# =============================================================================
# Scan shift through every chain and the four-state reset run on the ECO's
# database, with the partition's released netlist in each instance. Flat
# timing and the regional gates' enables read a whole sign-off run of the
# ECO (ECO_SIGNOFF_OUT) and the partition's (ECO_PARTITION_OUT), by default
# those of make signoff.
ECO_SIGNOFF_OUT   ?= $(SIGNOFF_OUT)/gadwall_eco
ECO_PARTITION_OUT ?= $(SIGNOFF_OUT)/gadwall_channel

.PHONY: eco-scan-shift eco-four-state eco-flat-timing eco-gate-enables

eco-scan-shift: $(ECO_STAMPS)/final.done
	SCAN_SHIFT_BUILD=$(ECO_BUILD)/scan_shift bash tests/scan_shift/run.sh gadwall $(ECO_RESULTS)/6_final.odb

eco-four-state: $(ECO_STAMPS)/final.done
	FOUR_STATE_BUILD=$(ECO_BUILD)/four_state FOUR_STATE_JOBS=4 bash tests/four_state/run.sh --netlist $(ECO_RESULTS)/6_final.odb

eco-flat-timing:
	bash scripts/flat_timing.sh $(ECO_SIGNOFF_OUT) $(ECO_PARTITION_OUT) $(ECO_BUILD)/flat_timing

eco-gate-enables:
	bash scripts/gate_enables.sh --top-out $(ECO_SIGNOFF_OUT) --out $(ECO_BUILD)/gate_enables

# =============================================================================
# Sign-off and hand-off views of the changed top
# =============================================================================
# The ECO's whole sign-off run, by its own configuration, which reads the
# partition's run of make signoff
signoff-eco: $(ECO_STAMPS)/final.done
	$(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_RUN_FLAGS)

# The views of the changed top, by the release top's recipe
# (flow/handoff.mk) on the ECO's database. The partition's chains come from
# its views in build/handoff (make handoff-views).
HANDOFF_RESULTS_gadwall_eco     = $(ECO_RESULTS)
HANDOFF_CONSTRAINTS_gadwall_eco = gadwall

handoff-eco: $(ECO_STAMPS)/final.done
	$(call handoff_top,gadwall_eco)

eco-layout-clean:
	rm -rf $(ECO_BUILD)/results/ihp-sg13g2/gadwall/eco $(ECO_LOGS) $(ECO_REPORTS) \
	       $(ECO_BUILD)/objects/ihp-sg13g2/gadwall/eco $(ECO_LAYOUT_CHECKS) \
	       $(addprefix $(ECO_STAMPS)/,start.hash netlist.done place.done route.done splice.done checks.done final.done)

# =============================================================================
# Session settings
# =============================================================================
# The settings above reach the ECO's own recipes only. Exported to every
# recipe, they would change the environment of the partition's ECO sessions,
# whose routing follows it (flow/common/fixed_session.sh).
ECO_LAYOUT_TARGETS   = $(addprefix $(ECO_STAMPS)/,netlist.done place.done route.done splice.done \
                         checks.done final.done) eco-layout eco-trunk eco-top eco-scan-shift eco-four-state
ECO_LAYOUT_SETTINGS  = ECO_RESULTS ECO_PATCH_JSON ECO_TRUNK_NETS ECO_TRUNK_SOURCE ECO_TRUNK_KEEP_OUT \
                       ECO_NET_PINS ECO_LEAF_FANOUT ECO_MAX_FANOUT ECO_FANOUT_BUFFER ECO_HOLD_CELL \
                       ECO_HOLD_CELLS ECO_HOLD_GUARD ECO_ROUTE_ITERATIONS ECO_PIN_CLEARANCE

$(foreach setting,$(ECO_LAYOUT_SETTINGS),$(eval $(ECO_LAYOUT_TARGETS): export $(setting) := $($(setting))))

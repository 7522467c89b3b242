# -----------------------------------------------------------------------------
# layout.mk: metal-only change on release 1.2's routed top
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

.PHONY: eco-synth eco-layout eco-trunk eco-layout-clean signoff-eco handoff-eco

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
# Spares of release 1.2's routed top
# =============================================================================
# The change is made on release 1.2's routed top in the metal layers alone:
# spares are rewired by name (eco/command_ignored/spares.tcl), and the nets
# that it connects or disconnects are exactly eco/command_ignored/nets.txt,
# whose count is the sign-off goal nets_rerouted.
ECO_NETS_LIST = eco/command_ignored/nets.txt

ECO_INPUTS = eco/layout.mk eco/command_ignored/spares.tcl $(ECO_NETS_LIST) eco/trunk_nets.tcl \
             eco/trunk_rule.tcl $(ECO_TRUNK_RULE_LIST) eco/trunk_hold.tcl eco/route.tcl eco/splice.tcl eco/checks.tcl flow/gadwall/eco_checks.tcl \
             scripts/trunk_wires.tcl eco/trunk_compare.sh

# The released top is taken by the content of its files, not by its stamps,
# so that a later commit of the release's scripts does not route it again.
ECO_START_FILES = $(addprefix $(TOP_RESULTS)/,5_3_fillcell.odb 6_final.odb 6_final.sdc 6_final.spef)

$(ECO_STAMPS)/start.hash: FORCE
	@for file in $(ECO_START_FILES); do \
	  test -s $$file || { echo "eco: no released $$file (make top-final)"; exit 1; }; \
	done
	$(call content_stamp,$@,$(ECO_START_FILES),)

$(ECO_STAMPS)/layout.hash: $(ECO_STAMPS)/synth.done $(ECO_STAMPS)/start.hash FORCE
	$(call content_stamp,$@,$(ECO_INPUTS),$(ECO_STAMPS)/synth.done $(ECO_STAMPS)/start.hash)

ECO_TRUNK_NETS   = $(ECO_RESULTS)/eco_trunk_nets.txt
ECO_CLOCK_NETS   = $(ECO_RESULTS)/eco_clock_nets.txt
ECO_TRUNK_SOURCE = $(TOP_RESULTS)/5_3_fillcell.odb
ECO_CLOCK_SOURCE = $(TOP_RESULTS)/6_final.odb

# The goal in the sign-off configuration must equal the list's count.
eco_goal_nets = $(PYTHON) -c 'import sys, tomllib; goals = tomllib.load(open(sys.argv[1], "rb"))["goal"]; \
  print(*[goal["max"] for goal in goals if goal["figure"] == "nets_rerouted" and goal.get("min") == goal["max"]])' $(ECO_CONFIG)

$(ECO_STAMPS)/spares.done: $(ECO_STAMPS)/layout.hash
	@mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT_CHECKS)
	@for list in $(ECO_NETS_LIST) $(ECO_TRUNK_RULE_LIST); do test -s $$list || { echo "eco: no $$list"; exit 1; }; done
	@listed=$$(cat $(ECO_NETS_LIST) $(if $(filter 1,$(ECO_TRUNK_RULE)),$(ECO_TRUNK_RULE_LIST)) | grep -cv '^\s*#\|^\s*$$'); \
	  goal=$$($(eco_goal_nets)); echo "eco: $$listed nets listed, goal nets_rerouted $$goal"; test "$$listed" = "$$goal"
	$(OPENROAD) -exit -no_init -threads $(ECO_NUM_CORES) eco/trunk_nets.tcl > $(ECO_RESULTS)/eco_trunk_nets.log
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(ECO_RESULTS)/eco_0_start.spef
	$(call timed,$(ECO_TIMES),spares,$(ECO_ORFS) run RUN_SCRIPT=eco/command_ignored/spares.tcl RUN_LOG_NAME_STEM=eco_1_spares)
	cp $< $@

# =============================================================================
# Routing and checks
# =============================================================================
# The touched nets are routed in a scratch session from the rewired DEF,
# where every other net is held as special wires with its patches, and
# their wires alone are spliced into the rewired database, so that no other
# wire moves. The router's checker over the whole block and the
# extraction's open nets must then be none.
ECO_ROUTE_ITERATIONS = 20

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/spares.done
	$(call timed,$(ECO_TIMES),route,$(ECO_ORFS) run RUN_SCRIPT=eco/route.tcl RUN_LOG_NAME_STEM=eco_3_route)
	cp $< $@

$(ECO_STAMPS)/splice.done: $(ECO_STAMPS)/route.done
	$(call timed,$(ECO_TIMES),splice,ECO_SPLICE_INTO=eco_1_spares.odb ECO_SPLICE_FROM=eco_3_scratch.odb \
	  ECO_SPLICE_NETS=eco_1_nets.txt ECO_SPLICE_OUT=eco_3_route.odb \
	  $(ECO_ORFS) run RUN_SCRIPT=eco/splice.tcl RUN_LOG_NAME_STEM=eco_3_splice)
	cp $< $@

$(ECO_STAMPS)/checks.done: $(ECO_STAMPS)/splice.done
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/5_route.sdc
	$(call timed,$(ECO_TIMES),checks,ECO_CHECKS_FROM=eco_3_route.odb ECO_CHECKS_OUT=eco_4_routed \
	  $(ECO_ORFS) run RUN_SCRIPT=eco/checks.tcl RUN_LOG_NAME_STEM=eco_4_checks)
	cp $< $@

# =============================================================================
# Trunk rule
# =============================================================================
# Release 1.2's timing ECO took the rules off the trunk's 60 rule nets, and
# its detailed route wrote all of them again at the default width. This
# second stage gives them their rules back, routes them alone with every
# other net held, and splices their wires in. Its run from release 1.2's top
# left 13 markers of the detailed router, 12 of them where clk_mem_trunk
# meets the FIFO SRAMs' supply pins, so it is left out of the release
# (ECO_TRUNK_RULE = 0). Set to 1, its nets count in nets_rerouted.
ECO_TRUNK_RULE      = 0
ECO_TRUNK_RULE_LIST = eco/command_ignored/trunk_rule_nets.txt

$(ECO_STAMPS)/trunk.done: $(ECO_STAMPS)/checks.done
ifeq ($(ECO_TRUNK_RULE),1)
	$(call timed,$(ECO_TIMES),trunk_route,$(ECO_ORFS) run RUN_SCRIPT=eco/trunk_rule.tcl RUN_LOG_NAME_STEM=eco_5_trunk_route)
	$(call timed,$(ECO_TIMES),trunk_splice,ECO_SPLICE_INTO=eco_4_routed.odb ECO_SPLICE_FROM=eco_5_scratch.odb \
	  ECO_SPLICE_NETS=eco_5_nets.txt ECO_SPLICE_OUT=eco_5_trunk.odb \
	  $(ECO_ORFS) run RUN_SCRIPT=eco/splice.tcl RUN_LOG_NAME_STEM=eco_5_trunk_splice)
	$(call timed,$(ECO_TIMES),trunk_checks,ECO_CHECKS_FROM=eco_5_trunk.odb ECO_CHECKS_OUT=eco_5_routed \
	  $(ECO_ORFS) run RUN_SCRIPT=eco/checks.tcl RUN_LOG_NAME_STEM=eco_5_trunk_checks)
endif
	cp $< $@

# =============================================================================
# Final report, GDS and netlist
# =============================================================================
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/trunk.done
	$(call timed,$(ECO_TIMES),final_report,$(ECO_ORFS) do-finish)
	$(call timed,$(ECO_TIMES),gds,$(ECO_ORFS) do-gds)
	$(PYTHON) scripts/gds_no_dates.py $(ECO_RESULTS)/6_final.gds
	$(call stage_hashes,$(ECO_BUILD),$(ECO_RESULTS),6_final.odb 6_final.gds 6_final.v)
	cp $< $@

eco-layout: $(ECO_STAMPS)/final.done

# =============================================================================
# Trunk and clock checks
# =============================================================================
# The functional stage (eco_4_routed) must leave the wires, slew and
# insertion of the trunk's rule nets and of every clock net as in release
# 1.2, and the trunk report is taken on the change's extraction. The rule
# check asks that every rule net run under its rule as in the trunk's first
# routing; it fails on release 1.2's top first, and on the change's while
# the trunk stage is left out.
.PHONY: eco-trunk-rules

eco-trunk: $(ECO_STAMPS)/final.done
	@mkdir -p $(ECO_LAYOUT_CHECKS)
	bash eco/trunk_compare.sh $(ECO_TRUNK_NETS) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	  $(ECO_RESULTS)/eco_4_routed.odb $(ECO_RESULTS)/eco_4_routed.spef $(PARTITION_DIR) $(ECO_LAYOUT_CHECKS)/trunk_wires
	bash eco/trunk_compare.sh $(ECO_CLOCK_NETS) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	  $(ECO_RESULTS)/eco_4_routed.odb $(ECO_RESULTS)/eco_4_routed.spef $(PARTITION_DIR) $(ECO_LAYOUT_CHECKS)/clock_wires
	$(PYTHON) scripts/trunk_report.py --odb $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
	  --views $(PARTITION_DIR) --corners slow fast --json $(ECO_LAYOUT_CHECKS)/trunk_final.json \
	  | tee $(ECO_LAYOUT_CHECKS)/trunk_final.txt

eco-trunk-rules: $(ECO_STAMPS)/final.done
	@mkdir -p $(ECO_LAYOUT_CHECKS)
	bash tests/trunk_rules_bad.sh $(TOP_RESULTS)/6_final.odb $(ECO_TRUNK_SOURCE) $(ECO_TRUNK_NETS)
	RULE_ODB=$(ECO_RESULTS)/6_final.odb RULE_SOURCE=$(ECO_TRUNK_SOURCE) RULE_NETS=$(ECO_TRUNK_NETS) \
	  $(OPENROAD) -exit -no_init eco/trunk_rules.tcl | tee $(ECO_LAYOUT_CHECKS)/trunk_rules.txt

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

.PHONY: eco-scan-shift eco-four-state eco-flat-timing eco-gate-enables eco-idle-power eco-final-check

eco-scan-shift: $(ECO_STAMPS)/final.done
	SCAN_SHIFT_BUILD=$(ECO_BUILD)/scan_shift bash tests/scan_shift/run.sh gadwall $(ECO_RESULTS)/6_final.odb

eco-four-state: $(ECO_STAMPS)/final.done
	FOUR_STATE_BUILD=$(ECO_BUILD)/four_state FOUR_STATE_JOBS=4 bash tests/four_state/run.sh --netlist $(ECO_RESULTS)/6_final.odb

eco-flat-timing:
	bash scripts/flat_timing.sh $(ECO_SIGNOFF_OUT) $(ECO_PARTITION_OUT) $(ECO_BUILD)/flat_timing

eco-gate-enables:
	bash scripts/gate_enables.sh --top-out $(ECO_SIGNOFF_OUT) --out $(ECO_BUILD)/gate_enables

eco-idle-power:
	bash scripts/idle_power.sh --build $(ECO_BUILD)/idle_power \
	  --top-netlist $(ECO_SIGNOFF_OUT)/layout/final.v \
	  --top-spef $(ECO_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  --partition-netlist $(ECO_PARTITION_OUT)/layout/final.v \
	  --partition-spef $(ECO_PARTITION_OUT)/parasitics/typ_1p20V_25C.spef

# TopMetal2 spacing, the routed top's outline and channels, the islands with
# the used spares named, and the masks that differ from release 1.2's GDS,
# which must be metal and via layers only
ECO_USED_SPARES = eco/command_ignored/used_spares.txt
ECO_MASKS       = Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2

eco-final-check: $(ECO_STAMPS)/final.done
	@mkdir -p $(ECO_LAYOUT_CHECKS)
	$(PYTHON) scripts/check_topmetal2.py --gds $(ECO_RESULTS)/6_final.gds --top gadwall \
	  --report $(ECO_LAYOUT_CHECKS)/topmetal2.txt
	$(OPENROAD) -python -exit -no_init scripts/check_final_top.py --odb $(ECO_RESULTS)/6_final.odb
	$(OPENROAD) -python -exit -no_init scripts/check_spares.py --odb $(ECO_RESULTS)/6_final.odb \
	  --plan flow/gadwall/spares.txt --used $(ECO_USED_SPARES) --report $(ECO_LAYOUT_CHECKS)/spares_final.txt
	bash tests/gds_layer_compare_bad.sh
	$(PYTHON_EXE) scripts/gds_layer_compare.py --before $(TOP_RESULTS)/6_final.gds --after $(ECO_RESULTS)/6_final.gds \
	  --top gadwall --expect $(ECO_MASKS) --report $(ECO_LAYOUT_CHECKS)/masks.txt

# =============================================================================
# Sign-off and hand-off views of the changed top
# =============================================================================
# The ECO's whole sign-off run, by its own configuration, which reads the
# partition's run of make signoff
signoff-eco: $(ECO_STAMPS)/final.done
	$(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS)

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
	       $(addprefix $(ECO_STAMPS)/,start.hash layout.hash spares.done route.done splice.done checks.done trunk.done \
	         final.done)

# =============================================================================
# Session settings
# =============================================================================
# The settings above reach the ECO's own recipes only. Exported to every
# recipe, they would change the environment of the partition's ECO sessions,
# whose routing follows it (flow/common/fixed_session.sh).
ECO_LAYOUT_TARGETS   = $(addprefix $(ECO_STAMPS)/,spares.done route.done splice.done checks.done trunk.done \
                         final.done) \
                       eco-layout eco-trunk eco-scan-shift eco-four-state
ECO_LAYOUT_SETTINGS  = ECO_RESULTS ECO_NETS_LIST ECO_TRUNK_NETS ECO_CLOCK_NETS ECO_TRUNK_SOURCE ECO_TRUNK_RULE_LIST \
                       ECO_CLOCK_SOURCE ECO_ROUTE_ITERATIONS

$(foreach setting,$(ECO_LAYOUT_SETTINGS),$(eval $(ECO_LAYOUT_TARGETS): export $(setting) := $($(setting))))

# =============================================================================
# Views against release 1.2's top
# =============================================================================
# Every arc of the change's views that moved by more than 50 ps against
# release 1.2's is traced to its paths in both builds, in the setting in
# which the views are written (make handoff-views).
ECO_ARCS = $(ECO_LAYOUT_CHECKS)/arcs

.PHONY: eco-view-arcs
eco-view-arcs:
	@mkdir -p $(ECO_ARCS)
	for corner in slow fast; do \
	  $(PYTHON) scripts/view_arc_moves.py --corner $$corner --threshold 50 --threads 4 \
	    --old-name "release 1.2" --new-name "release 1.2.1" \
	    --old-view $(HANDOFF_OUT)/gadwall/gadwall_$$corner.lib --old-odb $(TOP_RESULTS)/6_final.odb \
	    --old-spef $(HANDOFF_OUT)/gadwall/gadwall_$$corner.spef --old-sdc constraints/gadwall.sdc \
	    --old-partition $(PARTITION_DIR)/gadwall_channel_$$corner.lib \
	    --new-view $(HANDOFF_OUT)/gadwall_eco/gadwall_eco_$$corner.lib --new-odb $(ECO_RESULTS)/6_final.odb \
	    --new-spef $(HANDOFF_OUT)/gadwall_eco/gadwall_eco_$$corner.spef --new-sdc constraints/gadwall.sdc \
	    --new-partition $(PARTITION_DIR)/gadwall_channel_$$corner.lib \
	    --work $(ECO_ARCS)/work_$$corner --out $(ECO_ARCS)/arcs_$$corner.rst; \
	done

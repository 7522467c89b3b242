# -----------------------------------------------------------------------------
# layout.mk: functional ECO on the released routed top
# -----------------------------------------------------------------------------

# =============================================================================
# Folders and sessions
# =============================================================================
ECO_BUILD        ?= build/eco
ECO_SOURCES      ?= $(ECO_BUILD)/src
ECO_RTL           = $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
ECO_SYNTH_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/gadwall/base
ECO_RESULTS       = $(ECO_BUILD)/results/ihp-sg13g2/gadwall/eco
ECO_LOGS          = $(ECO_BUILD)/logs/ihp-sg13g2/gadwall/eco
ECO_REPORTS       = $(ECO_BUILD)/reports/ihp-sg13g2/gadwall/eco
ECO_STAMPS        = $(ECO_BUILD)/stamps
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

.PHONY: eco-synth eco-top eco-trunk eco-layout-clean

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

$(ECO_STAMPS)/layout.hash: $(ECO_STAMPS)/synth.done FORCE
	$(call content_stamp,$@,$(ECO_INPUTS),$< $(TOP_STAMPS)/final.done)

export ECO_RESULTS
export ECO_PATCH_JSON   = $(ECO_RESULTS)/eco_patch.json
export ECO_TRUNK_NETS   = $(ECO_RESULTS)/eco_trunk_nets.txt
export ECO_TRUNK_SOURCE = $(TOP_RESULTS)/5_3_fillcell.odb

$(ECO_STAMPS)/netlist.done: $(ECO_STAMPS)/layout.hash $(TOP_STAMPS)/final.done
	@mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT_CHECKS)
	$(PYTHON) eco/cone_patch.py patch --released $(TOP_RESULTS)/1_2_yosys.v --patched $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	  --scan-map $(ECO_SCAN_MAP) --keep-out '$(ECO_CONE_KEEP_OUT)' --json $(ECO_PATCH_JSON) $(ECO_CONE_VIEWS) \
	  | tee $(ECO_LAYOUT_CHECKS)/cones.txt
	$(OPENROAD) -exit -no_init -threads $(ECO_NUM_CORES) eco/trunk_nets.tcl > $(ECO_RESULTS)/eco_trunk_nets.log
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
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
export ECO_TRUNK_KEEP_OUT = 5
export ECO_NET_PINS       = 30
export ECO_LEAF_FANOUT    = 7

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
export ECO_ROUTE_ITERATIONS = 20

# Released nets with a Metal1, Via1 or Metal2 shape within ECO_PIN_CLEARANCE
# (um) of a new cell are routed again with the touched nets.
export ECO_PIN_CLEARANCE    = 0.48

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
	cp $< $@

# =============================================================================
# Trunk and netlist checks
# =============================================================================
# The trunk's wires, slew and insertion on the release and on the ECO, the
# trunk report on the ECO's extraction, and every register's next state in
# the ECO's netlist against the patched synthesis.
eco-trunk: $(ECO_STAMPS)/final.done
	@mkdir -p $(ECO_LAYOUT_CHECKS)
	bash eco/trunk_compare.sh $(ECO_TRUNK_NETS) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(PARTITION_DIR) $(ECO_LAYOUT_CHECKS)/trunk_wires
	$(PYTHON) scripts/trunk_report.py --odb $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
	  --views $(PARTITION_DIR) --corners slow fast --json $(ECO_LAYOUT_CHECKS)/trunk_final.json \
	  | tee $(ECO_LAYOUT_CHECKS)/trunk_final.txt

eco-top: $(ECO_STAMPS)/final.done
	$(PYTHON) eco/cone_patch.py compare --released $(ECO_RESULTS)/6_final.v --patched $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	  $(ECO_CONE_VIEWS) | tee $(ECO_LAYOUT_CHECKS)/registers.txt
	$(MAKE) --no-print-directory eco-trunk

eco-layout-clean:
	rm -rf $(ECO_BUILD)/results/ihp-sg13g2/gadwall/eco $(ECO_LOGS) $(ECO_REPORTS) \
	       $(ECO_BUILD)/objects/ihp-sg13g2/gadwall/eco $(ECO_LAYOUT_CHECKS) \
	       $(addprefix $(ECO_STAMPS)/,netlist.done place.done route.done splice.done checks.done final.done)

# -----------------------------------------------------------------------------
# gadwall.mk: physical flow of the block top
# -----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
PYTHON      = python3
OPENROAD    ?= openroad
SIGNOFF     ?= signoff

.PHONY: FORCE
FORCE:

# The root Makefile defines these helpers. They are repeated here for a run
# of this file alone.
ifeq ($(origin content_stamp),undefined)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); cat $(3) /dev/null; yosys -V; $(OPENROAD) -version; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef
endif

ifeq ($(origin timed),undefined)
define timed
	@start=$$(date +%s); \
	$(3); \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(1)
endef
endif

# =============================================================================
# Block top
# =============================================================================
TOP_NUM_CORES = 10
TOP_BUILD      = build/gadwall
TOP_CONFIG     = flow/gadwall/config.mk
TOP_RESULTS    = $(TOP_BUILD)/results/ihp-sg13g2/gadwall/base
TOP_LOGS       = $(TOP_BUILD)/logs/ihp-sg13g2/gadwall/base
TOP_REPORTS    = $(TOP_BUILD)/reports/ihp-sg13g2/gadwall/base
TOP_STAMPS     = $(TOP_BUILD)/stamps
TOP_TIMES      = $(TOP_BUILD)/stage_times.txt
export TOP_PLAN = $(TOP_BUILD)/plan

export TOP_RTL ?= $(addprefix rtl/,   \
                    gadwall_sram_2p256x32.sv \
                    gadwall_sync.sv \
                    gadwall_reset_sync.sv \
                    gadwall_clock_gate.sv \
                    gadwall_register_file.sv \
                    gadwall_record_sequencer.sv \
                    gadwall_packer.sv \
                    gadwall_stream_fifo.sv \
                    gadwall_readback_pipe.sv \
                    gadwall.sv)

# =============================================================================
# Partition views
# =============================================================================
# The partition enters as a hardened macro. Its own abstract is used once its
# build has written one. Until then an early abstract is made here from its
# latest database, one corner per session: the clock tree first, whose
# latency the view then carries, then detailed placement, since only there
# are its port nets buffered, then global placement, then the floorplan.
PARTITION_BUILD   = build/gadwall_channel
PARTITION_RESULTS = $(PARTITION_BUILD)/results/ihp-sg13g2/gadwall_channel/base
PARTITION_VIEWS   = $(TOP_BUILD)/partition_views
PARTITION_SOURCE ?= $(firstword $(wildcard $(PARTITION_RESULTS)/4_cts.odb \
                                           $(PARTITION_RESULTS)/3_5_place_dp.odb \
                                           $(PARTITION_RESULTS)/3_3_place_gp.odb \
                                           $(PARTITION_RESULTS)/2_floorplan.odb))

ifneq ($(wildcard $(PARTITION_RESULTS)/gadwall_channel.lef),)
  PARTITION_DIR = $(PARTITION_RESULTS)
else
  PARTITION_DIR = $(PARTITION_VIEWS)
endif
export PARTITION_LEF      = $(PARTITION_DIR)/gadwall_channel.lef
export PARTITION_SLOW_LIB = $(PARTITION_DIR)/gadwall_channel_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_DIR)/gadwall_channel_fast.lib
export PARTITION_TYP_LIB  = $(PARTITION_DIR)/gadwall_channel_typ.lib
export PARTITION_GDS      = $(wildcard $(PARTITION_RESULTS)/6_final.gds)
PARTITION_VIEW_FILES      = $(PARTITION_LEF) $(PARTITION_SLOW_LIB) \
                            $(PARTITION_FAST_LIB) $(PARTITION_TYP_LIB)

# A partition database without a clock tree is given the specification's
# planned 2.0 ns of internal latency at the slow corner, scaled to the
# others by the kit's buffer delays (sg13g2_buf_8 into 50 fF takes 0.181,
# 0.130 and 0.096 ns at slow, typical and fast).
PARTITION_PLANNED_LATENCY = slow 2.00 typ 1.44 fast 1.06

$(TOP_STAMPS)/partition.latency: FORCE
	@mkdir -p $(dir $@)
	@echo "$(PARTITION_PLANNED_LATENCY)" | cmp -s - $@ || echo "$(PARTITION_PLANNED_LATENCY)" > $@

$(TOP_STAMPS)/partition.hash: $(TOP_STAMPS)/partition.latency FORCE
	$(call content_stamp,$@,$(PARTITION_SOURCE) constraints/gadwall_channel.sdc \
	       flow/gadwall/partition_views.tcl $(TOP_STAMPS)/partition.latency,)

$(PARTITION_VIEWS)/gadwall_channel.lef: $(TOP_STAMPS)/partition.hash
	@test -n "$(PARTITION_SOURCE)" || { echo "no partition database under $(PARTITION_RESULTS)"; exit 1; }
	@mkdir -p $(PARTITION_VIEWS)
	for corner in slow fast typ; do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(PARTITION_SOURCE) VIEW_OUT=$(PARTITION_VIEWS) \
	  VIEW_SDC=constraints/gadwall_channel.sdc VIEW_PLANNED_LATENCY="$(PARTITION_PLANNED_LATENCY)" \
	  $(OPENROAD) -exit -no_init -threads $(TOP_NUM_CORES) -log $(PARTITION_VIEWS)/$$corner.log \
	    flow/gadwall/partition_views.tcl > /dev/null; \
	done

.PHONY: top-partition-views
top-partition-views: $(if $(filter $(PARTITION_VIEWS),$(PARTITION_DIR)),$(PARTITION_VIEWS)/gadwall_channel.lef)

# =============================================================================
# Stages
# =============================================================================
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
             NUM_CORES=$(TOP_NUM_CORES)

TOP_SYNTH_INPUTS     = $(TOP_RTL) $(TOP_CONFIG) constraints/gadwall.sdc \
                       flow/common/synth.tcl
TOP_FLOORPLAN_INPUTS = flow/gadwall/floorplan.py \
                       flow/gadwall/preserve.tcl \
                       flow/gadwall/floorplan.tcl \
                       flow/gadwall/gates.tcl \
                       flow/gadwall/tapcell.tcl \
                       flow/gadwall/pdn.tcl \
                       flow/gadwall/check_supplies.tcl \
                       flow/common/make_tracks.tcl \
                       flow/common/fastroute.tcl
TOP_PLACE_INPUTS     = flow/gadwall/global_place.tcl flow/common/spares.tcl flow/gadwall/spares.txt \
                       flow/gadwall/scan_stitch.tcl flow/gadwall/set_rc.tcl \
                       flow/common/corner_spef.tcl \
                       flow/gadwall/resize.tcl flow/gadwall/place_repair.tcl \
                       flow/gadwall/region_members.tcl flow/gadwall/detail_repair.tcl

TOP_CTS_INPUTS       = flow/gadwall/cts.mk \
                       flow/gadwall/trunk_procs.tcl flow/gadwall/trunk.tcl \
                       flow/gadwall/post_cts.tcl flow/gadwall/region_members.tcl

TOP_ROUTE_INPUTS     = flow/gadwall/global_route.tcl flow/gadwall/antenna_guard.tcl

TOP_ECO_INPUTS       = flow/gadwall/eco.mk flow/gadwall/extract.tcl flow/gadwall/eco.tcl \
                       flow/gadwall/eco_opens.tcl flow/gadwall/eco_checks.tcl \
                       flow/gadwall/eco_flat_hold.tcl flow/gadwall/flat_hold.txt \
                       flow/common/corner_spef.tcl flow/common/isolate_slow_gates.tcl \
                       flow/common/clock_pin_buffers.tcl flow/common/slew_buffers.tcl \
                       flow/gadwall/eco_guards.tcl flow/gadwall/antenna_guard.tcl \
                       flow/gadwall/eco_antennas.tcl


top_missing = $(if $(wildcard $(TOP_RESULTS)/$(1)),,FORCE)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final ci-top top-clean

top-synth:     $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place:     $(TOP_STAMPS)/place.done
top-cts:       $(TOP_STAMPS)/cts.done
top-route:     $(TOP_STAMPS)/route.done
top-eco:       $(TOP_STAMPS)/eco.done
top-final:     $(TOP_STAMPS)/final.done

# Global route alone, to judge a change before detailed routing
.PHONY: top-grt
top-grt: $(TOP_STAMPS)/cts.done
	$(call timed,$(TOP_TIMES),global_route,$(TOP_ORFS) do-5_1_grt)

$(TOP_STAMPS)/synth.hash: top-partition-views FORCE
	$(call content_stamp,$@,$(TOP_SYNTH_INPUTS) $(PARTITION_VIEW_FILES),)

$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.hash FORCE
	$(call content_stamp,$@,$(TOP_FLOORPLAN_INPUTS),$<)

$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.hash FORCE
	$(call content_stamp,$@,$(TOP_PLACE_INPUTS),$<)

$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.hash FORCE
	$(call content_stamp,$@,$(TOP_CTS_INPUTS),$<)

$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/cts.hash FORCE
	$(call content_stamp,$@,$(TOP_ROUTE_INPUTS),$<)

$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/route.hash FORCE
	$(call content_stamp,$@,$(TOP_ECO_INPUTS),$<)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash $(call top_missing,1_synth.odb)
	$(call timed,$(TOP_TIMES),synth,$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	$(call stage_hashes,$(TOP_BUILD),$(TOP_RESULTS),1_2_yosys.v 1_synth.odb)
	cp $< $@

# The plan is derived from the synthesized database, so that every object
# it places is found there by query.
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash $(TOP_STAMPS)/synth.done \
                              $(call top_missing,2_floorplan.odb)
	@mkdir -p $(TOP_PLAN)
	$(OPENROAD) -python -exit -no_init flow/gadwall/floorplan.py \
	  --odb $(TOP_RESULTS)/1_synth.odb --out $(TOP_PLAN) > $(TOP_PLAN)/floorplan.log
	tail -n 3 $(TOP_PLAN)/floorplan.log
	$(call timed,$(TOP_TIMES),floorplan,$(TOP_ORFS) do-floorplan)
	$(call stage_hashes,$(TOP_BUILD),$(TOP_RESULTS),2_floorplan.odb)
	cp $< $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash $(TOP_STAMPS)/floorplan.done \
                          $(call top_missing,3_5_place_dp.odb)
	$(call timed,$(TOP_TIMES),global_place,$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call timed,$(TOP_TIMES),resize,$(TOP_ORFS) do-3_4_place_resized)
	$(call timed,$(TOP_TIMES),detail_place,$(TOP_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call stage_hashes,$(TOP_BUILD),$(TOP_RESULTS),3_3_place_gp.odb 3_4_place_resized.odb 3_place.odb)
	cp $< $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash $(TOP_STAMPS)/place.done \
                        $(call top_missing,4_cts.odb)
	$(call timed,$(TOP_TIMES),cts,$(TOP_ORFS) do-4_1_cts do-4_cts)
	$(call stage_hashes,$(TOP_BUILD),$(TOP_RESULTS),4_1_trunk.odb 4_cts.odb)
	cp $< $@

# The router's own markers must be none.
top_markers = @markers=$$(grep -c "violation type" $(TOP_REPORTS)/$(1) || true); \
	echo "router markers in $(1): $$markers"; test "$$markers" -eq 0

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/cts.done \
                          $(call top_missing,5_route.odb)
	$(call timed,$(TOP_TIMES),global_route,$(TOP_ORFS) do-5_1_grt)
	$(call timed,$(TOP_TIMES),detail_route,$(TOP_ORFS) do-5_2_route)
	$(call top_markers,5_route_drc.rpt)
	$(call timed,$(TOP_TIMES),fill,$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call stage_hashes,$(TOP_BUILD),$(TOP_RESULTS),5_1_grt.odb 5_2_route.odb 5_route.odb)
	cp $< $@

# The ECO repairs the routed top on its own extraction and routes again only
# the nets of the cells that it adds or resizes. Nets that its extraction
# finds open are routed again in a session of their own (eco_opens.tcl). The
# rule nets that it touches keep the default width, since routing them again
# under their rule from new guides lengthened clk_packer (R26). Holding them
# as special wires left a Metal2 spacing marker between two of them and lost
# 0.117 ns of setup in R36's first build.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash $(TOP_STAMPS)/route.done
	$(TOP_ORFS) run RUN_SCRIPT=flow/gadwall/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(call timed,$(TOP_TIMES),eco,$(TOP_ORFS) run \
	  RUN_SCRIPT=flow/gadwall/eco.tcl RUN_LOG_NAME_STEM=5_5_eco)
	$(call top_markers,5_5_eco_drc.rpt)
	$(call timed,$(TOP_TIMES),eco_opens,$(TOP_ORFS) run \
	  RUN_SCRIPT=flow/gadwall/eco_opens.tcl RUN_LOG_NAME_STEM=5_6_eco_opens)
	$(call top_markers,5_5_eco_drc.rpt)
	$(call timed,$(TOP_TIMES),eco_flat_hold,$(TOP_ORFS) run \
	  RUN_SCRIPT=flow/gadwall/eco_flat_hold.tcl RUN_LOG_NAME_STEM=5_7_eco_flat_hold)
	$(call top_markers,5_7_eco_flat_hold_drc.rpt)
	$(call timed,$(TOP_TIMES),eco_guards,$(TOP_ORFS) run \
	  RUN_SCRIPT=flow/gadwall/eco_guards.tcl RUN_LOG_NAME_STEM=5_8_eco_guards)
	$(call timed,$(TOP_TIMES),eco_antennas,$(TOP_ORFS) run \
	  RUN_SCRIPT=flow/gadwall/eco_antennas.tcl RUN_LOG_NAME_STEM=5_9_eco_antennas)
	$(call stage_hashes,$(TOP_BUILD),$(TOP_RESULTS),5_route.odb)
	cp $< $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/eco.done $(call top_missing,6_final.gds)
	$(call timed,$(TOP_TIMES),final_report,$(TOP_ORFS) do-finish)
	$(call timed,$(TOP_TIMES),gds,$(TOP_ORFS) do-gds)
	$(PYTHON) scripts/gds_no_dates.py $(TOP_RESULTS)/6_final.gds
	$(call stage_hashes,$(TOP_BUILD),$(TOP_RESULTS),6_final.odb 6_final.gds)
	cp $(TOP_STAMPS)/eco.hash $@

# =============================================================================
# Checks
# =============================================================================
# The placed top fails CI on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply, and is held to
# its floorplan targets.
TOP_CHECKS = $(TOP_BUILD)/checks

ci-top: top-place
	@mkdir -p $(TOP_CHECKS)
	CHECK_ODB=$(TOP_RESULTS)/3_5_place_dp.odb CHECK_SDC=constraints/gadwall.sdc \
	CHECK_REPORT=$(TOP_CHECKS)/place.json \
	  $(OPENROAD) -exit -no_init -threads $(TOP_NUM_CORES) -log $(TOP_CHECKS)/place.log \
	    flow/gadwall/check_place.tcl > /dev/null
	! grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*not found" $(TOP_CHECKS)/place.log
	grep -q "check_place: PASS" $(TOP_CHECKS)/place.log
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan_top.py \
	  --odb $(TOP_RESULTS)/3_5_place_dp.odb --plan $(TOP_PLAN)/plan.json --config $(TOP_CONFIG)
	bash tests/check_floorplan_top_bad.sh
	$(OPENROAD) -python -exit -no_init scripts/check_spares.py --odb $(TOP_RESULTS)/3_5_place_dp.odb \
	  --plan flow/gadwall/spares.txt --report $(TOP_CHECKS)/spares_place.txt
	$(SIGNOFF) run signoff/gadwall.toml --early $(TOP_RESULTS)/3_5_place_dp.odb \
	  -D partition_views=$(PARTITION_DIR)

# The trunk report judges the clock trunk of the tree's database at the slow
# corner, and its own test shows that it fails on a missed target. The
# partition's flops and banks are measured on its final layout where one
# exists, and the report says that its banks are left out where none does.
.PHONY: top-trunk-report
top-trunk-report: top-cts
	@mkdir -p $(TOP_CHECKS)
	$(PYTHON) scripts/trunk_report.py --odb $(TOP_RESULTS)/4_cts.odb --views $(PARTITION_DIR) \
	  --json $(TOP_CHECKS)/trunk.json | tee $(TOP_CHECKS)/trunk.txt
	bash tests/trunk_report_bad.sh $(TOP_RESULTS)/4_cts.odb $(PARTITION_DIR) \
	  $(wildcard $(PARTITION_RESULTS)/6_final.odb)

# The same on the routed top and the partition's final layout, each with its
# own extraction, judged at the slow corner, with the fast corner's figures
# for reference. The partition's cases of the report's test follow.
.PHONY: top-trunk-final
top-trunk-final: top-final
	@mkdir -p $(TOP_CHECKS)
	$(PYTHON) scripts/trunk_report.py --odb $(TOP_RESULTS)/6_final.odb --spef $(TOP_RESULTS)/6_final.spef \
	  --partition-odb $(PARTITION_RESULTS)/6_final.odb \
	  --views $(PARTITION_DIR) --corners slow fast --json $(TOP_CHECKS)/trunk_final.json \
	  | tee $(TOP_CHECKS)/trunk_final.txt
	bash tests/trunk_report_bad.sh - $(PARTITION_DIR) $(PARTITION_RESULTS)/6_final.odb

# Wires, slew and insertion of the rule nets before and after the ECO
.PHONY: top-trunk-wires
top-trunk-wires: top-final
	bash scripts/trunk_wires.sh $(TOP_RESULTS) $(PARTITION_DIR) $(TOP_CHECKS)/trunk_wires

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports \
	       $(TOP_BUILD)/objects $(TOP_STAMPS) $(TOP_PLAN) $(TOP_CHECKS)

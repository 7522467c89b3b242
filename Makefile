# -----------------------------------------------------------------------------
# Makefile: physical flow of the Gadwall-PDD levels
# -----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
# Thread counts are pinned, since the placer and the router give the same
# result only at the same count: an environment's NUM_CORES is not read, and
# a command line's value changes the layouts.
NUM_CORES   = 6
# python3 is the interpreter that .ci/run gives pytest; an environment's
# PYTHON is not read.
PYTHON      = python3
OPENROAD    ?= openroad
SIGNOFF     ?= signoff

# The steps of ci and signoff follow one another, and a stage's stamp must be
# written before the next reads it, even under a -j in MAKEFLAGS.
.NOTPARALLEL:

.PHONY: FORCE
FORCE:

# Content stamps: $(1) stamp file, $(2) input files, $(3) upstream stamps. The
# stamp is rewritten only when the digest of names, contents and tool
# versions changes, so a checkout with new dates rebuilds nothing.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); cat $(3) /dev/null; yosys -V; $(OPENROAD) -version; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Step runner: $(1) name, $(2) make targets. Each step runs even when an
# earlier one fails, and the closing line counts them and names the failed
# ones, so that the last line of a log tells which step failed.
define run_steps
	@passed=0; failed=0; names=""; \
	for step in $(2); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    names="$$names $$step"; \
	    echo "=== $$step failed"; \
	  fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed$${names:+ (failed:$$names)}"; \
	test $$failed -eq 0
endef

# Stage digests: $(1) build folder, $(2) results folder, $(3) files. Two
# builds are compared stage by stage from these lines.
define stage_hashes
	@cd $(2) && sha256sum $(3) | tee -a $(abspath $(1))/stage_hashes.txt
endef

# Stage timer: $(1) log, $(2) stage name, $(3) command.
define timed
	@start=$$(date +%s); \
	$(3); \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(1)
endef

# =============================================================================
# Channel partition
# =============================================================================
CHANNEL_BUILD    = build/gadwall_channel
CHANNEL_CONFIG   = flow/gadwall_channel/config.mk
CHANNEL_RESULTS  = $(CHANNEL_BUILD)/results/ihp-sg13g2/gadwall_channel/base
CHANNEL_STAMPS   = $(CHANNEL_BUILD)/stamps
CHANNEL_TIMES    = $(CHANNEL_BUILD)/stage_times.txt
CHANNEL_LOGS     = $(CHANNEL_BUILD)/logs/ihp-sg13g2/gadwall_channel/base
CHANNEL_REPORTS  = $(CHANNEL_BUILD)/reports/ihp-sg13g2/gadwall_channel/base

export CHANNEL_RTL  ?= $(addprefix rtl/,   \
                         gadwall_channel.sv \
                         gadwall_minmax_network.sv \
                         gadwall_running_extremum.sv \
                         gadwall_bank_rotator.sv \
                         gadwall_envelope_merge.sv \
                         gadwall_sram_2p256x32.sv)
export CHANNEL_PLAN  = $(CHANNEL_BUILD)/plan

include flow/gadwall_channel/eco.mk

CHANNEL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CHANNEL_CONFIG) WORK_HOME=$(CHANNEL_BUILD) \
                 NUM_CORES=$(NUM_CORES)

CHANNEL_SYNTH_INPUTS     = $(CHANNEL_RTL) $(CHANNEL_CONFIG) \
                           constraints/gadwall_channel.sdc \
                           flow/common/synth.tcl
CHANNEL_FLOORPLAN_INPUTS = flow/floorplan.py \
                           flow/gadwall_channel/plan.tcl \
                           flow/gadwall_channel/floorplan.tcl \
                           flow/gadwall_channel/bank_fences.tcl \
                           flow/gadwall_channel/tapcell.tcl \
                           flow/gadwall_channel/pdn.tcl \
                           flow/common/make_tracks.tcl \
                           flow/common/fastroute.tcl \
                           flow/common/check_supplies.tcl
CHANNEL_PLACE_INPUTS     = flow/gadwall_channel/global_place.tcl \
                           flow/gadwall_channel/east_column.tcl \
                           flow/gadwall_channel/bank_taps.tcl \
                           flow/gadwall_channel/resize.tcl \
                           flow/common/fence_members.tcl \
                           flow/common/spares.tcl \
                           flow/gadwall_channel/spares.txt \
                           flow/common/scan_stitch.tcl
CHANNEL_CTS_INPUTS       = flow/gadwall_channel/cts.mk \
                           flow/gadwall_channel/pre_cts.tcl \
                           flow/gadwall_channel/reset_tree.tcl \
                           flow/gadwall_channel/region_legalizer.tcl \
                           flow/gadwall_channel/clock_balance.tcl \
                           flow/gadwall_channel/post_cts.tcl \
                           constraints/gadwall_channel.sdc
CHANNEL_ROUTE_INPUTS     = flow/gadwall_channel/global_route.tcl \
                           flow/gadwall_channel/open_fences.tcl \
                           flow/gadwall_channel/route_repair.tcl \
                           flow/common/corner_spef.tcl
CHANNEL_ECO_INPUTS       = flow/gadwall_channel/eco.mk \
                           flow/common/fixed_session.sh \
                           flow/common/extract.tcl \
                           flow/common/eco.tcl \
                           flow/common/eco_procs.tcl \
                           flow/common/eco_late.tcl
CHANNEL_VIEW_INPUTS      = flow/gadwall_channel/views.tcl \
                           flow/common/clock_tree_arcs.tcl \
                           constraints/gadwall_channel.sdc \
                           scripts/layout_picture.py

# rebuild a stage whose result went missing
channel_missing = $(if $(wildcard $(CHANNEL_RESULTS)/$(1)),,FORCE)

.PHONY: channel-synth channel-floorplan channel-place channel-cts channel-route channel-eco channel-final \
        channel-views channel-check ci-channel channel-clean

channel-synth:     $(CHANNEL_STAMPS)/synth.done
channel-floorplan: $(CHANNEL_STAMPS)/floorplan.done
channel-place:     $(CHANNEL_STAMPS)/place.done
channel-cts:       $(CHANNEL_STAMPS)/cts.done
channel-route:     $(CHANNEL_STAMPS)/route.done
channel-eco:       $(CHANNEL_STAMPS)/eco.done
channel-final:     $(CHANNEL_STAMPS)/final.done
channel-views:     $(CHANNEL_STAMPS)/views.done

$(CHANNEL_STAMPS)/synth.hash: FORCE
	$(call content_stamp,$@,$(CHANNEL_SYNTH_INPUTS),)

$(CHANNEL_STAMPS)/floorplan.hash: $(CHANNEL_STAMPS)/synth.hash FORCE
	$(call content_stamp,$@,$(CHANNEL_FLOORPLAN_INPUTS),$<)

$(CHANNEL_STAMPS)/place.hash: $(CHANNEL_STAMPS)/floorplan.hash FORCE
	$(call content_stamp,$@,$(CHANNEL_PLACE_INPUTS),$<)

$(CHANNEL_STAMPS)/cts.hash: $(CHANNEL_STAMPS)/place.hash FORCE
	$(call content_stamp,$@,$(CHANNEL_CTS_INPUTS),$<)

$(CHANNEL_STAMPS)/route.hash: $(CHANNEL_STAMPS)/cts.hash FORCE
	$(call content_stamp,$@,$(CHANNEL_ROUTE_INPUTS),$<)

$(CHANNEL_STAMPS)/eco.hash: $(CHANNEL_STAMPS)/route.hash FORCE
	$(call content_stamp,$@,$(CHANNEL_ECO_INPUTS),$<)

$(CHANNEL_STAMPS)/views.hash: $(CHANNEL_STAMPS)/eco.hash FORCE
	$(call content_stamp,$@,$(CHANNEL_VIEW_INPUTS),$<)

$(CHANNEL_STAMPS)/synth.done: $(CHANNEL_STAMPS)/synth.hash \
                              $(call channel_missing,1_synth.odb)
	$(call timed,$(CHANNEL_TIMES),synth,$(CHANNEL_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	$(call stage_hashes,$(CHANNEL_BUILD),$(CHANNEL_RESULTS),1_2_yosys.v 1_synth.odb)
	cp $< $@

$(CHANNEL_STAMPS)/floorplan.done: $(CHANNEL_STAMPS)/floorplan.hash \
                                  $(CHANNEL_STAMPS)/synth.done \
                                  $(call channel_missing,2_floorplan.odb)
	$(call timed,$(CHANNEL_TIMES),floorplan,$(CHANNEL_ORFS) do-floorplan)
	$(call stage_hashes,$(CHANNEL_BUILD),$(CHANNEL_RESULTS),2_floorplan.odb)
	cp $< $@

$(CHANNEL_STAMPS)/place.done: $(CHANNEL_STAMPS)/place.hash \
                              $(CHANNEL_STAMPS)/floorplan.done \
                              $(call channel_missing,3_place.odb)
	$(call timed,$(CHANNEL_TIMES),global_place,$(CHANNEL_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call timed,$(CHANNEL_TIMES),resize,$(CHANNEL_ORFS) do-3_4_place_resized)
	$(call timed,$(CHANNEL_TIMES),detail_place,$(CHANNEL_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call stage_hashes,$(CHANNEL_BUILD),$(CHANNEL_RESULTS),3_3_place_gp.odb 3_4_place_resized.odb 3_place.odb)
	cp $< $@

$(CHANNEL_STAMPS)/cts.done: $(CHANNEL_STAMPS)/cts.hash \
                            $(CHANNEL_STAMPS)/place.done \
                            $(call channel_missing,4_cts.odb)
	$(call timed,$(CHANNEL_TIMES),cts,$(CHANNEL_ORFS) do-4_1_cts do-4_cts)
	$(call stage_hashes,$(CHANNEL_BUILD),$(CHANNEL_RESULTS),4_cts.odb)
	cp $< $@

# The router's own markers must be none, after the first route and after
# the repair on extracted wires, which writes 5_route.odb.
channel_markers = @markers=$$(grep -c "violation type" $(CHANNEL_REPORTS)/$(1) || true); \
	echo "router markers in $(1): $$markers"; test "$$markers" -eq 0

$(CHANNEL_STAMPS)/route.done: $(CHANNEL_STAMPS)/route.hash \
                              $(CHANNEL_STAMPS)/cts.done \
                              $(call channel_missing,5_route.odb)
	$(call timed,$(CHANNEL_TIMES),global_route,$(CHANNEL_ORFS) do-5_1_grt)
	$(call timed,$(CHANNEL_TIMES),detail_route,$(CHANNEL_ORFS) do-5_2_route)
	$(call channel_markers,5_route_drc.rpt)
	$(call timed,$(CHANNEL_TIMES),fill,$(CHANNEL_ORFS) do-5_3_fillcell)
	$(call timed,$(CHANNEL_TIMES),route_repair,$(CHANNEL_ORFS) run \
	  RUN_SCRIPT=flow/gadwall_channel/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair)
	$(call channel_markers,5_4_route_repair_drc.rpt)
	$(CHANNEL_ORFS) do-5_route.sdc
	cp $(CHANNEL_RESULTS)/5_route.odb $(CHANNEL_RESULTS)/5_4_routed.odb
	$(call stage_hashes,$(CHANNEL_BUILD),$(CHANNEL_RESULTS),5_1_grt.odb 5_2_route.odb 5_4_routed.odb)
	cp $< $@

# The ECO starts from the routed database each time and writes 5_route.odb.
# Its late round repairs, in a session of its own, drivers over their
# capacitance limit on the ECO's extraction. The three sessions run in a
# fixed folder with a fixed environment (flow/common/fixed_session.sh), since
# the router's result followed the checkout's path and environment.
$(CHANNEL_STAMPS)/eco.done: $(CHANNEL_STAMPS)/eco.hash \
                            $(CHANNEL_STAMPS)/route.done
	$(call timed,$(CHANNEL_TIMES),eco,flow/common/fixed_session.sh $(CHANNEL_BUILD) \
	  $(patsubst $(CHANNEL_BUILD)/%,%,$(CHANNEL_RESULTS)) "5_4_routed.odb 5_route.sdc" channel-eco-sessions)
	$(call channel_markers,5_5_eco_drc.rpt)
	$(call stage_hashes,$(CHANNEL_BUILD),$(CHANNEL_RESULTS),5_route.odb)
	cp $< $@

# The ECO's sessions, as fixed_session.sh runs them in its folder
.PHONY: channel-eco-sessions
channel-eco-sessions:
	$(CHANNEL_ORFS) run RUN_SCRIPT=flow/common/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(CHANNEL_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	$(call channel_markers,5_5_eco_drc.rpt)
	$(CHANNEL_ORFS) run RUN_SCRIPT=flow/common/eco_late.tcl RUN_LOG_NAME_STEM=5_6_eco_late

$(CHANNEL_STAMPS)/final.done: $(CHANNEL_STAMPS)/eco.done \
                              $(call channel_missing,6_final.gds)
	$(call timed,$(CHANNEL_TIMES),final_report,$(CHANNEL_ORFS) do-finish)
	$(call timed,$(CHANNEL_TIMES),gds,$(CHANNEL_ORFS) do-gds)
	$(PYTHON) scripts/gds_no_dates.py $(CHANNEL_RESULTS)/6_final.gds
	$(call stage_hashes,$(CHANNEL_BUILD),$(CHANNEL_RESULTS),6_final.odb 6_final.gds)
	cp $(CHANNEL_STAMPS)/eco.hash $@

# Timing views, one openroad session a corner, the abstract and a picture of
# the routed layout
CHANNEL_CORNERS = slow typ fast
CHANNEL_PICTURE = $(CHANNEL_BUILD)/gadwall_channel_route.png
CHANNEL_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHANNEL_LEFS    = $(CHANNEL_LEF_DIR)/sg13g2_tech.lef,$(CHANNEL_LEF_DIR)/sg13g2_stdcell.lef,$(strip \
                  )$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(CHANNEL_STAMPS)/views.done: $(CHANNEL_STAMPS)/views.hash \
                              $(CHANNEL_STAMPS)/final.done \
                              $(call channel_missing,gadwall_channel_fast.lib)
	for corner in $(CHANNEL_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_RESULTS=$(CHANNEL_RESULTS) VIEW_SDC=constraints/gadwall_channel.sdc \
	  FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(CHANNEL_LOGS)/7_views_$$corner.log \
	    flow/gadwall_channel/views.tcl > /dev/null; \
	done
	klayout -zz -r scripts/layout_picture.py -rd layout=$(CHANNEL_RESULTS)/6_final.def \
	  -rd lefs=$(CHANNEL_LEFS) -rd out=$(CHANNEL_PICTURE) -rd width=400
	cp $< $@

# floorplan and scan targets, the check's own failure cases, and the early
# sign-off of the constraints on the placed database
channel-check: channel-place
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --odb $(CHANNEL_RESULTS)/3_place.odb --config $(CHANNEL_CONFIG)
	bash tests/check_floorplan_bad.sh $(CHANNEL_RESULTS)/3_place.odb
	$(OPENROAD) -python -exit -no_init scripts/check_spares.py --odb $(CHANNEL_RESULTS)/3_place.odb \
	  --plan flow/gadwall_channel/spares.txt
	$(SIGNOFF) validate signoff/gadwall_channel.toml
	$(SIGNOFF) run signoff/gadwall_channel.toml --early $(CHANNEL_RESULTS)/3_place.odb

ci-channel: channel-check

# the routed layout against the floorplan and the final utilization, and
# its spare islands
.PHONY: channel-final-check
channel-final-check: channel-final
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --odb $(CHANNEL_RESULTS)/6_final.odb --config $(CHANNEL_CONFIG) --final
	@mkdir -p $(CHANNEL_BUILD)/checks
	$(OPENROAD) -python -exit -no_init scripts/check_spares.py --odb $(CHANNEL_RESULTS)/6_final.odb \
	  --plan flow/gadwall_channel/spares.txt --report $(CHANNEL_BUILD)/checks/spares_final.txt
	bash tests/check_spares_bad.sh $(CHANNEL_RESULTS)/6_final.odb flow/gadwall_channel/spares.txt

channel-clean:
	rm -rf $(CHANNEL_BUILD)/results $(CHANNEL_BUILD)/logs $(CHANNEL_BUILD)/reports \
	       $(CHANNEL_BUILD)/objects $(CHANNEL_STAMPS) $(CHANNEL_PLAN)

# =============================================================================
# Block top
# =============================================================================
include flow/gadwall/gadwall.mk

# =============================================================================
# Own checks
# =============================================================================
.PHONY: model-test bench-signoff four-state scan-shift-channel scan-shift-top

model-test:
	$(PYTHON) -m pytest -q model

# The bench, with the mutants over every module of the block and the RTL's
# coverage (run in CI since the RTL freeze), and the partition's bench as it
# stands inside the top
bench-signoff:
	$(SIGNOFF) run signoff/gadwall.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/gadwall_bench -j $(NUM_CORES)
	$(SIGNOFF) run signoff/gadwall_channel.toml --only lock,design,bench \
	  --out build/signoff/gadwall_channel_bench -j $(NUM_CORES)

four-state:
	bash tests/four_state/run.sh
	bash tests/four_state/bad_input.sh

# Equivalence proofs of the mutants that change nothing at the block's ports
.PHONY: formal
formal:
	bash tests/formal/run.sh
	bash tests/formal/bad_input.sh

# Scan shift and the four-state run on each level's routed database, the
# top with the partition's netlist in each instance
scan-shift-channel: channel-final
	bash tests/scan_shift/run.sh gadwall_channel
	bash tests/scan_shift/bad_input.sh

scan-shift-top: top-final channel-final
	bash tests/scan_shift/run.sh gadwall
	bash tests/scan_shift/bad_input.sh --top

.PHONY: four-state-netlist
four-state-netlist: top-final channel-final
	FOUR_STATE_BUILD=build/four_state/netlist FOUR_STATE_JOBS=4 bash tests/four_state/run.sh --netlist

# =============================================================================
# Sign-off
# =============================================================================
# Every level is rebuilt to GDS, the partition first, and judged by the
# signoff command and by the project's own checks of the targets that the
# command does not measure. Each step runs even when an earlier one fails,
# and the closing line counts them. Not part of CI.
SIGNOFF_OUT = build/signoff
# --record renews runs/signoff.csv from a deciding run; CI never records.
SIGNOFF_RUN_FLAGS ?=

.PHONY: signoff signoff-channel signoff-top top-final-check own-final-checks

# The sign-off runs follow one another, so each takes more threads than a
# flow stage.
SIGNOFF_JOBS = 12

signoff-channel: channel-views
	$(SIGNOFF) run signoff/gadwall_channel.toml --out $(SIGNOFF_OUT)/gadwall_channel -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS)

signoff-top: top-final
	$(SIGNOFF) run signoff/gadwall.toml --out $(SIGNOFF_OUT)/gadwall -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS)

# TopMetal2 spacing on both GDS, the routed top's outline, channels, origins
# and routing layers, and the top's spare islands
top-final-check: top-final channel-final
	@mkdir -p $(TOP_CHECKS)
	$(PYTHON) scripts/check_topmetal2.py --gds $(CHANNEL_RESULTS)/6_final.gds --top gadwall_channel \
	  --allow-empty --report $(TOP_CHECKS)/topmetal2_gadwall_channel.txt
	$(PYTHON) scripts/check_topmetal2.py --gds $(TOP_RESULTS)/6_final.gds --top gadwall \
	  --report $(TOP_CHECKS)/topmetal2_gadwall.txt
	bash tests/check_topmetal2_bad.sh
	$(OPENROAD) -python -exit -no_init scripts/check_final_top.py --odb $(TOP_RESULTS)/6_final.odb
	bash tests/check_final_top_bad.sh $(TOP_RESULTS)/6_final.odb
	$(OPENROAD) -python -exit -no_init scripts/check_spares.py --odb $(TOP_RESULTS)/6_final.odb \
	  --plan flow/gadwall/spares.txt --report $(TOP_CHECKS)/spares_final.txt
	bash tests/check_spares_bad.sh $(TOP_RESULTS)/6_final.odb flow/gadwall/spares.txt

# Antenna rules on the top's GDS, which holds the four partitions and the
# SRAMs, with each driver and diode counted only from the metal that joins
# it (scripts/antenna_strict.sh). Sign-off's antenna check reads the
# abstracts and counts a driver on any layer, so this check stands in for
# the nets across the hardened blocks' edges and from the input ports. The
# deck takes over half an hour on the top.
.PHONY: top-antenna-strict
top-antenna-strict: top-final
	bash tests/antenna_strict_bad.sh
	ANTENNA_THREADS=4 bash scripts/antenna_strict.sh $(TOP_RESULTS)/6_final.gds gadwall $(TOP_CHECKS) \
	  $(TOP_RESULTS)/6_final.odb

# Flat timing of both levels from the sign-off runs' netlists and SPEF
.PHONY: flat-timing
flat-timing:
	bash tests/flat_timing_bad.sh $(SIGNOFF_OUT)/gadwall $(SIGNOFF_OUT)/gadwall_channel
	bash scripts/flat_timing.sh $(SIGNOFF_OUT)/gadwall $(SIGNOFF_OUT)/gadwall_channel build/flat_timing/results

# Idle-power ratio over the workload's windows, from the sign-off runs'
# netlists and SPEF
.PHONY: idle-power
idle-power:
	bash tests/idle_power_bad.sh
	bash scripts/idle_power.sh \
	  --top-netlist $(SIGNOFF_OUT)/gadwall/layout/final.v \
	  --top-spef $(SIGNOFF_OUT)/gadwall/parasitics/typ_1p20V_25C.spef \
	  --partition-netlist $(SIGNOFF_OUT)/gadwall_channel/layout/final.v \
	  --partition-spef $(SIGNOFF_OUT)/gadwall_channel/parasitics/typ_1p20V_25C.spef

# Both levels are built to GDS, and their hand-off views written, before the
# sign-off runs, which compare the views with the committed copies. The
# partition's own views come before the top, which is built against them.
# The sign-off runs follow one another, the partition's first, since the
# top's lvs and levels checks read its verdict. The manifests, which name the
# verdicts, come last.
SIGNOFF_STEPS = handoff-source channel-final-check channel-views top-final-check top-antenna-strict \
                handoff-tests handoff-views \
                signoff-channel signoff-top \
                scan-shift-channel top-trunk-final top-trunk-wires flat-timing idle-power scan-shift-top \
                four-state-netlist gate-enables \
                handoff-manifest

signoff:
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

# =============================================================================
# Layout pictures
# =============================================================================
# Placed and routed maps of both levels, units, SRAMs, regions, the clock
# trunk, the spare islands and the ten worst setup paths at the slow corner,
# as kept in runs/
PICTURES  = build/pictures
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: pictures
pictures: top-final channel-views
	@mkdir -p $(PICTURES)
	WORST_ODB=$(TOP_RESULTS)/6_final.odb WORST_SDC=$(TOP_RESULTS)/6_final.sdc WORST_SPEF=$(TOP_RESULTS)/6_final.spef \
	  WORST_LIBS="$(SLOW_LIBS) $(CHANNEL_RESULTS)/gadwall_channel_slow.lib" WORST_OUT=$(PICTURES)/top_paths.txt \
	  WORST_COUNT=10 $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/worst_paths.tcl
	WORST_ODB=$(CHANNEL_RESULTS)/6_final.odb WORST_SDC=$(CHANNEL_RESULTS)/6_final.sdc \
	  WORST_SPEF=$(CHANNEL_RESULTS)/6_final.spef WORST_LIBS="$(SLOW_LIBS)" WORST_OUT=$(PICTURES)/channel_paths.txt \
	  WORST_COUNT=10 $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/worst_paths.tcl
	$(PYTHON_EXE) scripts/layout_map.py --odb $(TOP_RESULTS)/3_place.odb --out $(PICTURES)/top_place.png
	$(PYTHON_EXE) scripts/layout_map.py --odb $(TOP_RESULTS)/6_final.odb --regions-odb $(TOP_RESULTS)/3_place.odb \
	  --paths $(PICTURES)/top_paths.txt --highlight "spare_island*" --out $(PICTURES)/top_route.png
	$(PYTHON_EXE) scripts/layout_map.py --odb $(CHANNEL_RESULTS)/6_final.odb --regions-odb $(CHANNEL_RESULTS)/3_place.odb \
	  --paths $(PICTURES)/channel_paths.txt --highlight "spare_island*" --out $(PICTURES)/channel_route.png

# =============================================================================
# Hand-off
# =============================================================================
include flow/handoff.mk

# =============================================================================
# Continuous integration
# =============================================================================
# The top is placed against views of the partition's placed database,
# so ci-channel comes before ci-top.
CI_STEPS = model-test ci-bench four-state formal ci-channel ci-top

.PHONY: ci ci-bench
ci:
	$(call run_steps,ci,$(CI_STEPS))

ci-bench: bench-signoff

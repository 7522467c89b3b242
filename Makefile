# -----------------------------------------------------------------------------
# Makefile: physical flow of the Gadwall-PDD levels
# -----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 6
PYTHON      ?= python3
OPENROAD    ?= openroad
SIGNOFF     ?= signoff

.PHONY: FORCE
FORCE:

# Content stamps: $(1) stamp file, $(2) input files, $(3) upstream stamps. The
# stamp is rewritten only when the digest of names, contents and tool
# versions changes, so a checkout with new dates rebuilds nothing.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) $(3); yosys -V; $(OPENROAD) -version; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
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

export CHANNEL_RTL  ?= $(addprefix rtl/,   \
                         gadwall_channel.sv \
                         gadwall_minmax_network.sv \
                         gadwall_running_extremum.sv \
                         gadwall_bank_rotator.sv \
                         gadwall_envelope_merge.sv \
                         gadwall_sram_2p256x32.sv)
export CHANNEL_PLAN  = $(CHANNEL_BUILD)/plan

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
                           flow/common/scan_stitch.tcl

# rebuild a stage whose result went missing
channel_missing = $(if $(wildcard $(CHANNEL_RESULTS)/$(1)),,FORCE)

.PHONY: channel-synth channel-floorplan channel-place channel-check ci-channel channel-clean

channel-synth:     $(CHANNEL_STAMPS)/synth.done
channel-floorplan: $(CHANNEL_STAMPS)/floorplan.done
channel-place:     $(CHANNEL_STAMPS)/place.done

$(CHANNEL_STAMPS)/synth.hash: FORCE
	$(call content_stamp,$@,$(CHANNEL_SYNTH_INPUTS),)

$(CHANNEL_STAMPS)/floorplan.hash: $(CHANNEL_STAMPS)/synth.hash FORCE
	$(call content_stamp,$@,$(CHANNEL_FLOORPLAN_INPUTS),$<)

$(CHANNEL_STAMPS)/place.hash: $(CHANNEL_STAMPS)/floorplan.hash FORCE
	$(call content_stamp,$@,$(CHANNEL_PLACE_INPUTS),$<)

$(CHANNEL_STAMPS)/synth.done: $(CHANNEL_STAMPS)/synth.hash \
                              $(call channel_missing,1_synth.odb)
	$(call timed,$(CHANNEL_TIMES),synth,$(CHANNEL_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	cp $< $@

$(CHANNEL_STAMPS)/floorplan.done: $(CHANNEL_STAMPS)/floorplan.hash \
                                  $(CHANNEL_STAMPS)/synth.done \
                                  $(call channel_missing,2_floorplan.odb)
	$(call timed,$(CHANNEL_TIMES),floorplan,$(CHANNEL_ORFS) do-floorplan)
	cp $< $@

$(CHANNEL_STAMPS)/place.done: $(CHANNEL_STAMPS)/place.hash \
                              $(CHANNEL_STAMPS)/floorplan.done \
                              $(call channel_missing,3_place.odb)
	$(call timed,$(CHANNEL_TIMES),global_place,$(CHANNEL_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call timed,$(CHANNEL_TIMES),resize,$(CHANNEL_ORFS) do-3_4_place_resized)
	$(call timed,$(CHANNEL_TIMES),detail_place,$(CHANNEL_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $< $@

# floorplan and scan targets, the check's own failure cases, and the early
# sign-off of the constraints on the placed database
channel-check: channel-place
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --odb $(CHANNEL_RESULTS)/3_place.odb --config $(CHANNEL_CONFIG)
	bash tests/check_floorplan_bad.sh $(CHANNEL_RESULTS)/3_place.odb
	$(SIGNOFF) validate signoff/gadwall_channel.toml
	$(SIGNOFF) run signoff/gadwall_channel.toml --early $(CHANNEL_RESULTS)/3_place.odb

ci-channel: channel-check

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

# The bench, with the mutants over every module of the block, and the
# partition's bench as it stands inside the top
bench-signoff:
	$(SIGNOFF) run signoff/gadwall.toml --only lock,design,bench,mutants \
	  --out build/signoff/gadwall_bench -j $(NUM_CORES)
	$(SIGNOFF) run signoff/gadwall_channel.toml --only lock,design,bench \
	  --out build/signoff/gadwall_channel_bench -j $(NUM_CORES)

four-state:
	bash tests/four_state/run.sh
	bash tests/four_state/bad_input.sh

scan-shift-channel: channel-place
	bash tests/scan_shift/run.sh gadwall_channel

scan-shift-top: top-place
	bash tests/scan_shift/run.sh gadwall

# =============================================================================
# Continuous integration
# =============================================================================
# Each step runs even when an earlier one fails, and the closing line counts
# them. The top is placed against views of the partition's placed database,
# so ci-channel comes before ci-top.
CI_STEPS = model-test bench-signoff four-state ci-channel ci-top

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "=== $$step failed"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# eco.mk: patched sources and checks of an all-layer ECO
# -----------------------------------------------------------------------------

ECO_BUILD   = build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_TIMES   = $(ECO_BUILD)/stage_times.txt
# Release 1.2.1's change (ERROR bit 4, COMMAND_IGNORED) is the default.
# Another change gives its patches and configuration on make's command line.
ECO_PATCHES ?= $(addprefix eco/command_ignored/,rtl.patch model.patch bench.patch cases.patch design.patch)
ECO_CONFIG  ?= signoff/gadwall_eco.toml
ECO_COPIED  = rtl tb tests model design.json

.PHONY: eco-sources eco-model-test eco-bench-signoff ci-eco-bench eco-clean

eco-sources: $(ECO_BUILD)/sources.done

# The copy is made again whenever a patch or a released source changes.
$(ECO_BUILD)/sources.hash: FORCE
	@mkdir -p $(ECO_BUILD)
	@{ sha256sum $(ECO_PATCHES) /dev/null; find $(ECO_COPIED) -type f ! -path '*__pycache__*' -print0 | sort -z | xargs -0 sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

# A hunk that needs fuzz or an offset fails too, since the released sources
# are frozen and every patch was cut against them.
$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.hash
	@[ -n "$(strip $(ECO_PATCHES))" ] || { echo "eco-sources: no change to build, ECO_PATCHES is empty"; exit 1; }
	rm -rf $(ECO_SOURCES) $@
	mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	find $(ECO_SOURCES) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(abspath $(ECO_PATCHES)); do \
	  if ! output=$$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $$patch); then \
	    echo "$$output"; echo "eco-sources: $${patch#$(CURDIR)/} does not apply"; exit 1; \
	  fi; \
	  if echo "$$output" | grep -q "offset\|fuzz"; then \
	    echo "$$output"; echo "eco-sources: $${patch#$(CURDIR)/} applies only with an offset or fuzz"; exit 1; \
	  fi; \
	  echo "eco-sources: $${patch#$(CURDIR)/} applied"; \
	done
	cp $< $@

# The model's own tests, and the cases generated again from the patched model
# and generator, which must equal those of the case patch
eco-model-test: eco-sources
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SOURCES)/model
	rm -rf $(ECO_BUILD)/generated
	mkdir -p $(ECO_BUILD)/generated/tests
	cp -r $(ECO_SOURCES)/model $(ECO_BUILD)/generated/
	cp -r $(ECO_SOURCES)/tests/cases $(ECO_BUILD)/generated/tests/
	$(PYTHON) $(ECO_BUILD)/generated/tests/cases/generate.py > /dev/null
	diff -r -x __pycache__ $(ECO_SOURCES)/tests/cases $(ECO_BUILD)/generated/tests/cases

ECO_CHECKS = lock,design,bench,mutants,coverage

eco-bench-signoff: eco-sources
	$(call timed,$(ECO_TIMES),bench_signoff,$(SIGNOFF) run $(ECO_CONFIG) \
	  --only $(ECO_CHECKS) --out $(ECO_BUILD)/signoff_bench -j 4)

# Each fault patch of the change must apply to the patched copy, as sign-off
# plants it. A copy is patched, since patch does not write through a link.
ECO_FAULTS = $(wildcard tests/faults/command_ignored_*.patch)

.PHONY: eco-faults-apply
eco-faults-apply: eco-sources
	@[ -n "$(ECO_FAULTS)" ] || { echo "eco-faults-apply: no fault patch"; exit 1; }
	@scratch=$$(mktemp -d); trap 'rm -rf "$$scratch"' EXIT; \
	for fault in $(ECO_FAULTS); do \
	  rm -rf $$scratch/build; mkdir -p $$scratch/$(ECO_SOURCES); cp -r $(ECO_SOURCES)/. $$scratch/$(ECO_SOURCES)/; \
	  if ! patch -p1 --batch --dry-run --fuzz=0 -d $$scratch -i $(CURDIR)/$$fault > $$scratch/patch.log; then \
	    cat $$scratch/patch.log; echo "eco-faults-apply: $$fault does not apply to the patched copy"; exit 1; \
	  fi; \
	  echo "eco-faults-apply: $$fault applies"; \
	done

# CI runs the patched copy's bench and model beside the release's, without
# the mutants, which take most of an hour.
ci-eco-bench: eco-model-test eco-faults-apply
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_BUILD)/signoff_ci -j 4

eco-clean:
	rm -rf $(ECO_BUILD)

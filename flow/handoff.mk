# -----------------------------------------------------------------------------
# handoff.mk: hand-off views of both levels from their signed-off builds
# -----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad

.PHONY: FORCE
FORCE:

# =============================================================================
# Settings
# =============================================================================
HANDOFF_OUT        ?= build/handoff
HANDOFF_COMMITTED  ?= handoff
HANDOFF_SIGNOFF    ?= build/signoff
HANDOFF_WORK        = $(HANDOFF_OUT)/work
HANDOFF_CORNERS     = slow typ fast
HANDOFF_MODES       = func shift
HANDOFF_TEXT_CASE   = *.lef|*.lib|*.sdc|*_scan_chains.txt|*_unchained_flops.txt|manifest.txt
HANDOFF_TEXT_VIEWS  = *.lef *.lib *.sdc *_scan_chains.txt *_unchained_flops.txt

# The state of the checkout when make signoff began, for the manifest
HANDOFF_SOURCE      = $(HANDOFF_SIGNOFF)/source.txt

# HANDOFF_RUN names the run in the manifest, and HANDOFF_RUN_<level> can
# name another for one level.
# A run of make signoff names itself after its commit.
HANDOFF_RUN    ?= make signoff at $(shell git rev-parse --short HEAD 2>/dev/null)
handoff_run     = $(or $(HANDOFF_RUN_$(1)),$(HANDOFF_RUN))

# A level's results, and the name of its constraint files, unless
# HANDOFF_RESULTS_<level> and HANDOFF_CONSTRAINTS_<level> name others (the
# record interrupt ECO, eco/layout.mk)
handoff_results     = $(or $(HANDOFF_RESULTS_$(1)),build/$(1)/results/ihp-sg13g2/$(1)/base)
handoff_constraints = $(or $(HANDOFF_CONSTRAINTS_$(1)),$(1))

# =============================================================================
# Session scripts
# =============================================================================
# Timing view of the top at one corner and, at the slow corner, its abstract.
# One corner is loaded per session, since with several every view gets the
# slow corner's clock-to-output.
define HANDOFF_TOP_VIEWS
set corner   $::env(VIEW_CORNER)
set work     $::env(VIEW_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib sram_corner
read_liberty $platform/lib/$cell_lib
read_liberty $sram_kit/lib/${sram}_$sram_corner.lib
read_liberty $::env(VIEW_PARTITION)/gadwall_channel_$corner.lib

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The view's SDC has no port drivers, because write_timing_model would
# count the driving cell into every arc.
set sdc_in  [open $::env(VIEW_SDC) r]
set sdc_out [open $work/gadwall_view_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
source $work/gadwall_view_$corner.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name gadwall_$corner -cell_name gadwall $work/gadwall_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work/gadwall.lef
}
endef

# Each mode's SDC as sta holds it after reading the project's constraint
# file on the final database and its slow extraction. The port budgets that
# the file derives from the clock arrivals are written out as numbers.
define HANDOFF_MODE_SDC
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
write_sdc -no_timestamp -digits 6 $::env(VIEW_OUT)
endef

# The abstract read back as a library cell and held against the database
define HANDOFF_LEF_CHECK
read_db $::env(CHECK_ODB)
read_lef -library $::env(CHECK_LEF)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "handoff: FAIL $::env(CHECK_LEF) holds no macro [$block getName]"
  exit 1
}

set problems {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "no pin $name"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  set pin_layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend pin_layers [[$box getTechLayer] getName] }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {![llength $pin_layers]} {
    lappend problems "pin $name has no shape"
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni $pin_layers} { lappend problems "pin $name has no shape on $layer" }
  }
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    if {[$mterm getSigType] ne $type} { lappend problems "supply pin $name is [$mterm getSigType], not $type" }
    lappend supplies "$name on [join $pin_layers {, }]"
  }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
if {$extra > 0} { lappend problems "$extra pins that the database does not have" }
if {![llength $supplies]} { lappend problems "no supply pin" }
set obstructions [llength [$master getObstructions]]
if {!$obstructions} { lappend problems "no obstruction" }
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend problems "size [$master getWidth] x [$master getHeight], the die is [$die dx] x [$die dy]"
}

foreach problem [lrange $problems 0 19] { puts "handoff: $problem" }
puts "handoff: [file tail $::env(CHECK_LEF)]: [llength [$master getMTerms]] pins, [join $supplies {, }], $obstructions obstruction shapes"
if {[llength $problems]} {
  puts "handoff: FAIL [llength $problems] problems in the abstract"
  exit 1
}
endef

HANDOFF_TOP_VIEWS_TEXT := $(value HANDOFF_TOP_VIEWS)
HANDOFF_MODE_SDC_TEXT  := $(value HANDOFF_MODE_SDC)
HANDOFF_LEF_CHECK_TEXT := $(value HANDOFF_LEF_CHECK)
export HANDOFF_TOP_VIEWS_TEXT HANDOFF_MODE_SDC_TEXT HANDOFF_LEF_CHECK_TEXT

# =============================================================================
# Steps
# =============================================================================
# $(1) level, $(2) comment line, $(3) source, $(4) view: a text view with
# its header line
define handoff_text
	{ echo "$(2)"; cat $(3); } > $(HANDOFF_OUT)/$(1)/$(4)
endef

# $(1) level: a fresh folder, the layout, the netlist and the extraction at
# each corner's capacitance
define handoff_layout
	@test -n "$(call handoff_run,$(1))" || { echo "handoff: set HANDOFF_RUN to the run's name"; exit 1; }
	rm -rf $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	cp $(call handoff_results,$(1))/6_final.def $(HANDOFF_OUT)/$(1)/$(1).def
	cp $(call handoff_results,$(1))/6_final.odb $(HANDOFF_OUT)/$(1)/$(1).odb
	cp $(call handoff_results,$(1))/6_final.v   $(HANDOFF_OUT)/$(1)/$(1).v
	cp $(call handoff_results,$(1))/6_final.spef $(HANDOFF_WORK)/$(1)/$(1).spef
	echo 'source flow/common/corner_spef.tcl; \
	  foreach corner {$(HANDOFF_CORNERS)} { \
	    file rename -force [::corner_spef::copy $(HANDOFF_WORK)/$(1)/$(1).spef $$corner] $(HANDOFF_OUT)/$(1)/ }' | tclsh
	rm $(HANDOFF_WORK)/$(1)/$(1).spef
endef

# $(1) level, $(2) its slow Liberty files: each mode's SDC, one sta session
# a mode
define handoff_modes
	printf '%s\n' "$$HANDOFF_MODE_SDC_TEXT" > $(HANDOFF_WORK)/$(1)/mode_sdc.tcl
	for mode in $(HANDOFF_MODES); do \
	  VIEW_LIBS="$(2)" VIEW_ODB=$(call handoff_results,$(1))/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_OUT)/$(1)/$(1)_slow.spef VIEW_SDC=constraints/$(call handoff_constraints,$(1))_$$mode.sdc \
	  VIEW_OUT=$(HANDOFF_WORK)/$(1)/$(1)_$$mode.sdc \
	    $(OPENROAD) -exit -no_init -threads 1 -log $(HANDOFF_WORK)/$(1)/mode_$$mode.log \
	      $(HANDOFF_WORK)/$(1)/mode_sdc.tcl > /dev/null \
	    || { echo "handoff: the $$mode SDC of $(1) was not written, see $(HANDOFF_WORK)/$(1)/mode_$$mode.log"; exit 1; }; \
	  { echo "# Written by write_sdc from constraints/$(call handoff_constraints,$(1))_$$mode.sdc on the final database at the slow corner, through flow/handoff.mk"; \
	    cat $(HANDOFF_WORK)/$(1)/$(1)_$$mode.sdc; } > $(HANDOFF_OUT)/$(1)/$(1)_$$mode.sdc; \
	done
endef

# $(1) level, $(2) more arguments: chains and the flops off them
define handoff_scan
	$(OPENROAD) -python -exit -no_init scripts/scan_chains.py --odb $(call handoff_results,$(1))/6_final.odb \
	  --chains $(HANDOFF_WORK)/$(1)/scan_chains.txt --unchained $(HANDOFF_WORK)/$(1)/unchained_flops.txt $(2)
	$(call handoff_text,$(1),# Generated by scripts/scan_chains.py through flow/handoff.mk,$(HANDOFF_WORK)/$(1)/scan_chains.txt,$(1)_scan_chains.txt)
	$(call handoff_text,$(1),# Generated by scripts/scan_chains.py through flow/handoff.mk,$(HANDOFF_WORK)/$(1)/unchained_flops.txt,$(1)_unchained_flops.txt)
endef

# $(1) abstract, $(2) database, $(3) folder for the session's script and log
define handoff_lef_check
	@mkdir -p $(3)
	printf '%s\n' "$$HANDOFF_LEF_CHECK_TEXT" > $(3)/lef_check.tcl
	CHECK_LEF=$(1) CHECK_ODB=$(2) $(OPENROAD) -exit -no_init -threads 1 $(3)/lef_check.tcl \
	  > $(3)/lef_check.log 2>&1 || { grep "^handoff:" $(3)/lef_check.log; exit 1; }
	grep "^handoff:" $(3)/lef_check.log
endef

# $(1) level: the manifest of every file, naming the run, the state of the
# checkout when it began and the verdict of the level's whole sign-off run
define handoff_manifest
	@test -r $(HANDOFF_SOURCE) || { echo "handoff: no $(HANDOFF_SOURCE), written by make handoff-source"; exit 1; }
	{ echo "# Generated by flow/handoff.mk"; \
	  echo "level     $(1)"; \
	  echo "run       $(call handoff_run,$(1))"; \
	  echo "commit    $$(head -1 $(HANDOFF_SOURCE))"; \
	  echo "sign-off  $$(jq -r '"SIGNOFF \(.verdict) \(.name)" + ([.checks | to_entries[] | select(.value.status != "pass" and .value.status != "n/a") | "\(.value.status): \(.key)"] | if length > 0 then " (" + join(", ") + ")" else "" end)' $(HANDOFF_SIGNOFF)/$(1)/report.json)"; \
	  echo "changed   $$($(call handoff_changed,$(1)) | paste -sd ' ' | grep . || echo none)"; \
	  echo "gds       each GDS is written without dates, so a rebuild of the same database gives the same bytes"; \
	  echo; \
	  printf '%-36s %11s  %-64s  %s\n' file bytes sha256 committed; \
	  cd $(HANDOFF_OUT)/$(1); \
	  for file in $$(ls -1 | grep -vx manifest.txt); do \
	    case $$file in $(HANDOFF_TEXT_CASE)) committed=yes ;; *) committed=no ;; esac; \
	    printf '%-36s %11d  %-64s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$committed; \
	  done; } > $(HANDOFF_WORK)/$(1)/manifest.txt
	mv $(HANDOFF_WORK)/$(1)/manifest.txt $(HANDOFF_OUT)/$(1)/manifest.txt
	mkdir -p $(HANDOFF_COMMITTED)/$(1)
	cp $(HANDOFF_OUT)/$(1)/manifest.txt $(HANDOFF_COMMITTED)/$(1)/manifest.txt
	cat $(HANDOFF_OUT)/$(1)/manifest.txt
endef

# =============================================================================
# Targets
# =============================================================================
.PHONY: handoff handoff-views handoff-manifest handoff-update handoff-source handoff-tests \
        handoff-gadwall_channel handoff-gadwall handoff-manifest-gadwall_channel handoff-manifest-gadwall \
        handoff-lef-check gate-enables

# make signoff writes the views before its sign-off runs, which compare them
# with the committed copies, and the manifests after them. make handoff does
# the same on a signed build and then copies the text views to handoff/.
HANDOFF_LEVELS = gadwall_channel gadwall

handoff: handoff-tests handoff-source handoff-views handoff-manifest handoff-update

handoff-views: handoff-gadwall_channel handoff-gadwall

handoff-manifest: $(addprefix handoff-manifest-,$(HANDOFF_LEVELS))

handoff-update:
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_COMMITTED)/$$level; \
	  (cd $(HANDOFF_COMMITTED)/$$level && rm -f $(HANDOFF_TEXT_VIEWS)); \
	  (cd $(HANDOFF_OUT)/$$level && cp $(HANDOFF_TEXT_VIEWS) $(abspath $(HANDOFF_COMMITTED))/$$level/); \
	done

# The commit, and every tracked file that differs from it
handoff-source:
	@mkdir -p $(dir $(HANDOFF_SOURCE))
	{ changed=$$(git status --porcelain --untracked-files=no | awk '{ print $$2 }' | paste -sd ' '); \
	  state=clean; [ -z "$$changed" ] || state="not clean, with local changes in $$changed"; \
	  echo "$$(git rev-parse HEAD), $$state"; } > $(HANDOFF_SOURCE)
	cat $(HANDOFF_SOURCE)

handoff-tests:
	bash tests/handoff/scan_chains_bad.sh
	bash tests/handoff/handoff_bad.sh

# Every input that the level's sign-off run read must be unchanged, and the
# level's final database and GDS must be among them. A changed source file
# is accepted only when HANDOFF_CHANGED names it, and the manifest lists it.
# A changed built file is never accepted.
handoff_changed = { jq -r '.inputs | to_entries[] | "\(.value)  \(.key)"' $(HANDOFF_SIGNOFF)/$(1)/report.json \
                  | sha256sum --check 2> /dev/null || true; } | sed -n 's/: FAILED.*$$//p'

handoff-signed-%: FORCE
	@report=$(HANDOFF_SIGNOFF)/$*/report.json; \
	test -r $$report || { echo "handoff: no sign-off report $$report"; exit 1; }; \
	for file in 6_final.odb 6_final.gds; do \
	  jq -e --arg path $(call handoff_results,$*)/$$file '.inputs | has($$path)' $$report > /dev/null \
	    || { echo "handoff: the sign-off in $$report did not read $$file of $*"; exit 1; }; \
	done; \
	changed=" $$($(call handoff_changed,$*) | tr '\n' ' ')"; \
	failed=0; \
	for path in $$changed; do \
	  if [[ $$path == build/* ]]; then \
	    echo "handoff: built file $$path changed since the sign-off in $$report"; failed=1; \
	  elif [[ " $(HANDOFF_CHANGED) " == *" $$path "* ]]; then \
	    echo "handoff: $$path changed since the sign-off, named in HANDOFF_CHANGED"; \
	  else \
	    echo "handoff: $$path changed since the sign-off in $$report"; failed=1; \
	  fi; \
	done; \
	for path in $(HANDOFF_CHANGED); do \
	  jq -e --arg path $$path '.inputs | has($$path)' $$report > /dev/null || continue; \
	  [[ "$$changed " == *" $$path "* ]] || { echo "handoff: HANDOFF_CHANGED names $$path, unchanged"; failed=1; }; \
	done; \
	test $$failed -eq 0; \
	echo "handoff: $* is the build that $$report judged $$(jq -r .verdict $$report)"

HANDOFF_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The partition's own views, written one corner per session by its flow
# (flow/gadwall_channel/views.tcl), and read by the top's sign-off
HANDOFF_CHANNEL_VIEWS = $(call handoff_results,gadwall_channel)

handoff-gadwall_channel:
	$(call handoff_layout,gadwall_channel)
	$(call handoff_text,gadwall_channel,# Generated by flow/gadwall_channel/views.tcl and copied by flow/handoff.mk,$(HANDOFF_CHANNEL_VIEWS)/gadwall_channel.lef,gadwall_channel.lef)
	for corner in $(HANDOFF_CORNERS); do \
	  { echo "/* Generated by flow/gadwall_channel/views.tcl with the $$corner corner alone and copied by flow/handoff.mk */"; \
	    cat $(HANDOFF_CHANNEL_VIEWS)/gadwall_channel_$$corner.lib; } > $(HANDOFF_OUT)/gadwall_channel/gadwall_channel_$$corner.lib; \
	done
	$(call handoff_modes,gadwall_channel,$(HANDOFF_SLOW_LIBS))
	$(call handoff_scan,gadwall_channel,)
	$(call handoff_lef_check,$(HANDOFF_OUT)/gadwall_channel/gadwall_channel.lef,$(HANDOFF_CHANNEL_VIEWS)/6_final.odb,$(HANDOFF_WORK)/gadwall_channel)

handoff-manifest-gadwall_channel: handoff-signed-gadwall_channel
	$(call handoff_manifest,gadwall_channel)

# The top's views, one openroad session a corner side by side, with the
# flow's SDC as the partition's views use theirs. $(1) level: the release's
# top, or the record interrupt ECO on it.
define handoff_top
	$(call handoff_layout,$(1))
	printf '%s\n' "$$HANDOFF_TOP_VIEWS_TEXT" > $(HANDOFF_WORK)/$(1)/views.tcl
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_WORK=$(HANDOFF_WORK)/$(1) VIEW_PARTITION=$(HANDOFF_CHANNEL_VIEWS) \
	  VIEW_ODB=$(call handoff_results,$(1))/6_final.odb VIEW_SPEF=$(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef \
	  VIEW_SDC=constraints/gadwall.sdc FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_init -threads 1 -log $(HANDOFF_WORK)/$(1)/views_$$corner.log $(HANDOFF_WORK)/$(1)/views.tcl > /dev/null & \
	done; \
	failed=0; for corner in $(HANDOFF_CORNERS); do wait -n || failed=1; done; \
	test $$failed -eq 0 || { echo "handoff: a view session failed, see $(HANDOFF_WORK)/$(1)/views_*.log"; exit 1; }
	$(call handoff_text,$(1),# Generated by flow/handoff.mk with write_abstract_lef on the final database,$(HANDOFF_WORK)/$(1)/gadwall.lef,$(1).lef)
	for corner in $(HANDOFF_CORNERS); do \
	  { echo "/* Generated by flow/handoff.mk with write_timing_model and the $$corner corner alone */"; \
	    cat $(HANDOFF_WORK)/$(1)/gadwall_$$corner.lib; } > $(HANDOFF_OUT)/$(1)/$(1)_$$corner.lib; \
	done
	$(call handoff_modes,$(1),$(HANDOFF_SLOW_LIBS) $(HANDOFF_CHANNEL_VIEWS)/gadwall_channel_slow.lib)
	$(call handoff_scan,$(1),--macro gadwall_channel=$(HANDOFF_OUT)/gadwall_channel/gadwall_channel_scan_chains.txt)
	$(call handoff_lef_check,$(HANDOFF_OUT)/$(1)/$(1).lef,$(call handoff_results,$(1))/6_final.odb,$(HANDOFF_WORK)/$(1))
endef

handoff-gadwall: handoff-gadwall_channel
	$(call handoff_top,gadwall)

handoff-manifest-gadwall: handoff-signed-gadwall
	$(call handoff_manifest,gadwall)

# The abstract check alone, for its failing-input test
handoff-lef-check: FORCE
	$(call handoff_lef_check,$(HANDOFF_LEF),$(HANDOFF_ODB),$(HANDOFF_LEF_WORK))

# Setup and hold of the five regional gate enables, and any exception on
# their paths, from the top's sign-off netlist and SPEF
gate-enables:
	bash tests/handoff/gate_enables_bad.sh $(HANDOFF_SIGNOFF)/gadwall
	bash scripts/gate_enables.sh --top-out $(HANDOFF_SIGNOFF)/gadwall --out build/gate_enables

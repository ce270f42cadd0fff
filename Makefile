SHELL := /bin/bash
.DEFAULT_GOAL := test

# SOURCE DATES
# Stages are redone when an input's content changes, not its date.
CONTENT_TIMES := $(shell mkdir -p build && python3 scripts/content_times.py build/content_times.json || echo failed)
ifneq ($(CONTENT_TIMES),)
$(error source dates: $(CONTENT_TIMES))
endif

include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include tools/equiv.mk
include flow/chan.mk
include flow/top.mk
include flow/gating.mk
include flow/extract.mk
include flow/lanes.mk
include flow/checks.mk
include flow/finish.mk
include flow/fill.mk
include flow/eco.mk
include flow/power.mk
include flow/spare.mk
include flow/writes.mk
include flow/release.mk
include flow/spare_report.mk
include flow/current.mk
include flow/gate_reset.mk
include flow/gate_check.mk
include flow/reset_write.mk
include flow/trigger_lane.mk

SIGNOFF ?= signoff
LEVELS  := garfish_chan garfish_top

.PHONY: test unit bench lock function function-eco function-power function-release early floorplan-check place route route-check gds doc-pictures tm2-check tm2-check-bad signoff signoff-power signoff-eco clean

# UNIT BENCHES
unit:
	bash scripts/run_model_test.sh
	bash scripts/run_unit_chaninfra.sh
	bash scripts/run_unit_fft.sh
	bash scripts/run_unit_chan.sh
	bash scripts/run_unit_top.sh

# CHIP BENCH
bench:
	bash scripts/run_bench.sh

# SIGN-OFF GROUPS FOR EVERY LANDING
lock:
	$(SIGNOFF) lock

# The landing checks run these beside the layout steps, on a share of the
# cores.
FUNCTION_JOBS ?= 8

function:
	status=0; $(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only lock,design,bench,coverage,mutants \
		-j $(FUNCTION_JOBS) --out build/signoff/$(level).function || status=1;) exit $$status

# The same groups for release 1.2, on the patched copy of the sources.
function-eco: eco-source
	status=0; $(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level)_eco.toml --only lock,design,bench,coverage,mutants \
		-j $(FUNCTION_JOBS) --out build/signoff/$(level)_eco.function || status=1;) exit $$status

# The same groups for release 1.3, on its patched copy of the sources.
function-power: power-source
	status=0; $(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level)_power.toml --only lock,design,bench,coverage,mutants \
		-j $(FUNCTION_JOBS) --out build/signoff/$(level)_power.function || status=1;) exit $$status

# The same groups for release 1.4, on the newest sources of each level: the
# partition's are release 1.3's, and the top's release 1.4's.
function-release: power-source release-source
	status=0; $(foreach config,garfish_chan_spare garfish_top_spare,$(SIGNOFF) run signoff/$(config).toml \
		--only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/$(config).function \
		|| status=1;) exit $$status

# PLACEMENT AT FULL SIZE
place: chan-place chan-abstract top-placed

EARLY_CHAN_CONFIG ?= signoff/garfish_chan.toml
EARLY_TOP_CONFIG  ?= signoff/garfish_top.toml

early:
	$(SIGNOFF) run $(EARLY_CHAN_CONFIG) --early $(CHAN_BUILD)/placed.def
	$(SIGNOFF) run $(EARLY_TOP_CONFIG) --early $(TOP_BUILD)/placed.def

# FLOORPLAN AND SCAN RULES
CHECK_FLOORPLAN = openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl
CHAN_CHECK_LEFS = $(CHAN_PLATFORM)/lef/sg13g2_tech.lef $(CHAN_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHAN_PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

floorplan-check: chan-place top-placed
	LEVEL=garfish_chan DEF=$(CHAN_BUILD)/placed.def CONFIG=flow/garfish_chan/config.mk \
		LEFS="$(CHAN_CHECK_LEFS)" $(CHECK_FLOORPLAN)
	LEVEL=garfish_chan CONFIG=flow/garfish_chan/config.mk LEFS="$(CHAN_CHECK_LEFS)" \
		scripts/check_floorplan_bad.sh $(CHAN_BUILD)/placed.def $(CHECK_FLOORPLAN)
	LEVEL=garfish_top DEF=$(TOP_BUILD)/placed.def CONFIG=flow/garfish_top/config.mk \
		LEFS="$(TOP_LEFS) $(TOP_PLATFORM)/lef/bondpad_70x70.lef" $(CHECK_FLOORPLAN)
	LEVEL=garfish_top CONFIG=flow/garfish_top/config.mk LEFS="$(TOP_LEFS) $(TOP_PLATFORM)/lef/bondpad_70x70.lef" \
		scripts/check_floorplan_bad_top.sh $(TOP_BUILD)/placed.def $(CHECK_FLOORPLAN)

# ROUTED LEVELS
CHAN_REPORTS = $(CHAN_BUILD)/reports/ihp-sg13g2/garfish_chan/base
CHAN_LOGS    = $(CHAN_BUILD)/logs/ihp-sg13g2/garfish_chan/base
TOP_REPORTS  = $(TOP_WORK)/reports/ihp-sg13g2/garfish_top/base
TOP_LOGS     = $(TOP_WORK)/logs/ihp-sg13g2/garfish_top/base

route: chan-final top-final

route-check: route
	scripts/check_route.sh $(CHAN_REPORTS) $(CHAN_LOGS)
	scripts/check_route.sh $(TOP_REPORTS) $(TOP_LOGS)
	scripts/check_route_bad.sh $(CHAN_REPORTS) $(CHAN_LOGS)

# LAYOUTS
gds: chan-gds top-gds

# TOPMETAL2 SPACING
# The kit's TM2.bR on the routed top, with the grid hook's own measure, and
# a copy with one line drawn too close, which must fail.
tm2-check:
	TM2_DB=$(TOP_RESULTS)/6_final.odb $(PNR) -exit scripts/tm2_check.tcl > build/tm2.log 2>&1
	grep "FLW-0943" build/tm2.log

tm2-check-bad:
	! TM2_DB=$(TOP_RESULTS)/6_final.odb TM2_BREAK=1 $(PNR) -exit scripts/tm2_check.tcl > build/tm2_bad.log 2>&1
	grep -E "Broken copy|FLW-0942" build/tm2_bad.log
	grep -q "FLW-0942" build/tm2_bad.log

# PICTURES
# The routed layouts, reduced for the documents.
doc-pictures: $(CHAN_BUILD)/final.png $(TOP_BUILD)/final.png
	convert $(TOP_BUILD)/final.png -resize 900x900 -colors 128 doc/images/garfish_top_routed.png
	convert $(CHAN_BUILD)/final.png -resize 900x900 -colors 128 doc/images/garfish_chan_routed.png

# SIGN-OFF
# Release 1.4: both levels built to GDS and the hand-off written; then the
# sign-off command on the partition's configuration, and after it, since
# the top's LVS takes the partition as clean only once it is signed off, on
# the top's, beside the project's own checks on the same layouts. The grid's
# current density is checked on each run's own drop analysis once both have
# ended. All of them run before the target fails. SIGNOFF_ARGS takes, for
# instance, --record after a change that moves the recorded figures.
RELEASE_CHECKS = spare-route-check spare-floorplan-check spare-scan-shift spare-equivalence \
	spare-flat-timing spare-clock-budget spare-lanes spare-tm2-check spare-density-check spare-density-check-bad \
	spare-gate-reset-check spare-gate-reset-check-bad spare-report spare-report-bad \
	reset-write-check reset-write-check-base reset-write-gates reset-write-gates-base \
	trigger-lane-check trigger-lane-check-base trigger-lane-gates trigger-lane-gates-base \
	power-window power-window-bad gating-proof gating-proof-bad gate-clock-check gate-clock-check-bad
RELEASE_CONFIGS = garfish_chan_spare garfish_top_spare
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_LOGS  = build/signoff/levels

signoff: handoff
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	( levels=0; \
	  for config in $(RELEASE_CONFIGS); do \
		$(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
			> $(SIGNOFF_LOGS)/$$config.log 2>&1 || levels=1; \
	  done; exit $$levels ) & levels=$$!; \
	for check in $(RELEASE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	wait $$levels || status=1; \
	for config in $(RELEASE_CONFIGS); do grep -H "^SIGNOFF\|^FAIL" $(SIGNOFF_LOGS)/$$config.log; done; \
	$(MAKE) --no-print-directory release-current-density || status=1; \
	exit $$status

# Release 1.3, as it was signed off, on its own build.
OWN_CHECKS = power-route-check power-floorplan-check power-scan-shift power-equivalence power-flat-timing \
	power-clock-budget power-lanes power-tm2-check power-density-check power-density-check-bad \
	power-window power-window-bad gating-proof gating-proof-bad power-gate-reset-check \
	power-gate-reset-check-bad gate-clock-check gate-clock-check-bad
SIGNOFF_LOG = build/signoff/levels.log

signoff-power: power power-handoff-views
	@mkdir -p $(dir $(SIGNOFF_LOG)); status=0; \
	( levels=0; \
	  $(SIGNOFF) run signoff/garfish_chan_power.toml $(SIGNOFF_ARGS) || levels=1; \
	  $(SIGNOFF) run signoff/garfish_top_power.toml $(SIGNOFF_ARGS) || levels=1; \
	  exit $$levels ) > $(SIGNOFF_LOG) 2>&1 & levels=$$!; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	wait $$levels || status=1; \
	grep "^SIGNOFF\|^FAIL" $(SIGNOFF_LOG); \
	$(MAKE) --no-print-directory power-current-density || { grep "^current_density " tb/pending \
		|| status=1; }; \
	exit $$status

# Release 1.2, as it was signed off: release 1.1 rebuilt, both ECOs applied,
# and the sign-off command and the own checks on the ECO's layouts.
ECO_CHECKS = eco-route-check eco-floorplan-check eco-scan-shift eco-compare eco-compare-bad eco-equivalence \
	eco-flat-timing eco-clock-budget eco-lanes eco-tm2-check eco-density-check density-check-bad
ECO_SIGNOFF_LOG = build/signoff/levels_eco.log

signoff-eco: eco
	@mkdir -p $(dir $(ECO_SIGNOFF_LOG)); status=0; \
	( levels=0; \
	  $(SIGNOFF) run signoff/garfish_chan_eco.toml $(SIGNOFF_ARGS) || levels=1; \
	  $(SIGNOFF) run signoff/garfish_top_eco.toml $(SIGNOFF_ARGS) || levels=1; \
	  exit $$levels ) > $(ECO_SIGNOFF_LOG) 2>&1 & levels=$$!; \
	for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	wait $$levels || status=1; \
	grep "^SIGNOFF\|^FAIL" $(ECO_SIGNOFF_LOG); \
	exit $$status

# WHAT CI RUNS
test:
	scripts/landing_checks.sh

clean:
	rm -rf build/*

SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include tools/equiv.mk
include flow/chan.mk
include flow/top.mk
include flow/lanes.mk
include flow/checks.mk

SIGNOFF ?= signoff
LEVELS  := garfish_chan garfish_top

.PHONY: test unit bench lock function early floorplan-check place route route-check signoff clean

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

function:
	status=0; $(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only lock,design,bench,mutants \
		--out build/signoff/$(level).function || status=1;) exit $$status

# PLACEMENT AT FULL SIZE
place: chan-place chan-abstract top-placed

early:
	$(SIGNOFF) run signoff/garfish_chan.toml --early build/garfish_chan/placed.def
	$(SIGNOFF) run signoff/garfish_top.toml --early build/garfish_top/placed.def

# FLOORPLAN AND SCAN RULES
CHECK_FLOORPLAN = openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl
CHAN_CHECK_LEFS = $(CHAN_PLATFORM)/lef/sg13g2_tech.lef $(CHAN_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHAN_PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

floorplan-check:
	LEVEL=garfish_chan DEF=build/garfish_chan/placed.def CONFIG=flow/garfish_chan/config.mk \
		LEFS="$(CHAN_CHECK_LEFS)" $(CHECK_FLOORPLAN)
	LEVEL=garfish_chan CONFIG=flow/garfish_chan/config.mk LEFS="$(CHAN_CHECK_LEFS)" \
		scripts/check_floorplan_bad.sh build/garfish_chan/placed.def $(CHECK_FLOORPLAN)
	LEVEL=garfish_top DEF=build/garfish_top/placed.def CONFIG=flow/garfish_top/config.mk \
		LEFS="$(TOP_LEFS) $(TOP_PLATFORM)/lef/bondpad_70x70.lef" $(CHECK_FLOORPLAN)
	LEVEL=garfish_top CONFIG=flow/garfish_top/config.mk LEFS="$(TOP_LEFS) $(TOP_PLATFORM)/lef/bondpad_70x70.lef" \
		scripts/check_floorplan_bad_top.sh build/garfish_top/placed.def $(CHECK_FLOORPLAN)

# ROUTED PARTITION
CHAN_REPORTS = $(CHAN_BUILD)/reports/ihp-sg13g2/garfish_chan/base
CHAN_LOGS    = $(CHAN_BUILD)/logs/ihp-sg13g2/garfish_chan/base

route: chan-final

route-check: route
	scripts/check_route.sh $(CHAN_REPORTS) $(CHAN_LOGS)
	scripts/check_route_bad.sh $(CHAN_REPORTS) $(CHAN_LOGS)

# WHAT CI RUNS
test: lock unit function place early floorplan-check

clean:
	rm -rf build/*

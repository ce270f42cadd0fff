# RELEASE 1.4 WRITE REFUSAL AS AN ECO
# The write refusal is a patch to a copy of release 1.3's sources, which
# release 1.4's own sources build on (flow/release.mk). Its metal-only ECO
# on a routed top with release 1.3's sources and spare cells ran at commit
# 98f9769, where that top was the spare build's; release 1.4 lays out its top
# from its own sources instead, so neither make signoff nor the landing
# checks run the rules below past writes-source, and the ECO's rules would
# now start from a top that already holds the change.
WRITES_BUILD     := build/writes
WRITES_SRC       := $(WRITES_BUILD)/src
WRITES_PATCHFILE := eco/release_1_4.patch
WRITES_TOP       := $(WRITES_BUILD)/garfish_top
WRITES_TOP_WORK  := $(CURDIR)/$(WRITES_BUILD)/flowtop
WRITES_TOP_RESULTS := $(WRITES_TOP_WORK)/results/ihp-sg13g2/garfish_top/base
WRITES_TOP_RTL   := $(addprefix $(WRITES_SRC)/,$(TOP_RTL))
WRITES_TOP_SPEFS := $(foreach rc,min nom max,$(WRITES_TOP)/spef/garfish_top_$(rc).spef)
SPARE_TOP_RESULTS := $(SPARE_TOP_WORK)/results/ihp-sg13g2/garfish_top/base
SPARE_CHAN_LATENCY := $(SPARE_CHAN)/core_latency.txt

.PHONY: writes-source writes-top writes

# PATCHED SOURCES
writes-source: $(WRITES_SRC)/patched

$(WRITES_SRC)/patched: $(POWER_SRC)/patched $(WRITES_PATCHFILE)
	rm -rf $(WRITES_SRC)
	mkdir -p $(WRITES_SRC)
	cp -r $(POWER_SRC)/rtl $(POWER_SRC)/model $(POWER_SRC)/tb $(WRITES_SRC)/
	patch -p1 -d $(WRITES_SRC) --no-backup-if-mismatch < $(WRITES_PATCHFILE)
	touch $@

# TOP
WRITES_TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/garfish_top/spare.mk WORK_HOME=$(WRITES_TOP_WORK) \
	CHAN_LEF=$(abspath $(SPARE_CHAN)/garfish_chan.lef) CHAN_GDS=$(abspath $(SPARE_CHAN)/final.gds) \
	CHAN_SLOW_LIB=$(abspath $(SPARE_CHAN)/garfish_chan_slow.lib) \
	CHAN_FAST_LIB=$(abspath $(SPARE_CHAN)/garfish_chan_fast.lib) \
	CHAN_TYP_LIB=$(abspath $(SPARE_CHAN)/garfish_chan_typ.lib) \
	PARTITION_LATENCY_FILE=$(abspath $(SPARE_CHAN_LATENCY))

# The base's files have their rules in the base's own make, so the base is
# brought up to date first.
writes-top:
	$(MAKE) --no-print-directory spare-top
	$(MAKE) --no-print-directory writes-top-files

.PHONY: writes-top-files
writes-top-files: $(WRITES_TOP)/final.def $(WRITES_TOP)/final.v $(WRITES_TOP)/final.gds $(WRITES_TOP)/final.png \
	$(WRITES_TOP_SPEFS)

writes: writes-top

# The patched top synthesized whole, with the base partition's views: the
# netlist that sign-off compares the ECO's netlist with.
$(WRITES_TOP)/synth.v: $(WRITES_SRC)/patched $(TOP_SDC) $(SPARE_CHAN)/garfish_chan.lef $(SYNTH_SCRIPT)
	mkdir -p $(WRITES_TOP)
	$(SYNTH) $(SYNTH_SCRIPT) top=garfish_top sdc=constraints/garfish_top_func.sdc \
		netlist=$@ reports=$(WRITES_TOP)/synth_reports threads=$(FLOW_THREADS) \
		$(addprefix lib=,$(filter-out $(CHAN_SLOW_LIB),$(TOP_LIBS)) $(SPARE_CHAN)/garfish_chan_slow.lib) \
		$(addprefix lef=,$(filter-out $(CHAN_LEF),$(TOP_LEFS)) $(SPARE_CHAN)/garfish_chan.lef) $(WRITES_TOP_RTL) \
		> $(WRITES_TOP)/synth.log 2>&1 || { tail -20 $(WRITES_TOP)/synth.log; exit 1; }

# The logic that the ECO adds, synthesized alone from the kinds of cell
# that the spare groups hold.
SPARE_KINDS = $(shell sed -n 's/^export SPARE_GROUP = *//; T; :a; /\\$$/ { N; s/\\\n//; ba }; p' \
	flow/garfish_top/spare.mk | tr -s ' \t' '\n' | grep '^sg13g2_' | paste -sd, -)

$(WRITES_TOP)/patch.v: eco/garfish_top_writes.sv eco/garfish_top_writes.sdc rtl/sync_2ff.sv $(SYNTH_SCRIPT) \
		flow/garfish_top/spare.mk
	mkdir -p $(WRITES_TOP)
	$(SYNTH) $(SYNTH_SCRIPT) top=garfish_top_writes sdc=eco/garfish_top_writes.sdc \
		lib=$(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		lef=$(TOP_PLATFORM)/lef/sg13g2_tech.lef lef=$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
		threads=$(FLOW_THREADS) reports=$(WRITES_TOP)/patch_reports netlist=$@ only=$(SPARE_KINDS) \
		rtl/sync_2ff.sv eco/garfish_top_writes.sv > $(WRITES_TOP)/patch.log 2>&1 \
		|| { tail -20 $(WRITES_TOP)/patch.log; exit 1; }

# The ECO stage starts from the base's routed and filled top and writes the
# database that the flow's final stage reads. The grid's layers, which no
# signal takes, must stay as the base made them. Metal5 was held too at
# first, but the router took a clock leaf there on one base and a patch net
# on the next, also with its guides kept below it, and with its own top
# layer lowered it took the Metal5 wires of other nets for violations.
WRITES_HELD_LAYERS := TopMetal1 TopMetal2
$(WRITES_TOP_RESULTS)/6_1_fill.odb: $(SPARE_TOP)/final.def $(WRITES_TOP)/patch.v $(WRITES_TOP)/synth.v \
		eco/top_writes_eco.tcl eco/spare_eco.tcl eco/common_eco.tcl
	rm -rf $(WRITES_TOP_RESULTS)
	mkdir -p $(WRITES_TOP_RESULTS)
	cp $(SPARE_TOP_RESULTS)/6_final.odb $(WRITES_TOP_RESULTS)/eco_start.odb
	cp $(SPARE_TOP_RESULTS)/6_final.sdc $(WRITES_TOP_RESULTS)/eco_start.sdc
	$(WRITES_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/top_writes_eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_PATCH=$(abspath $(WRITES_TOP)/patch.v) ECO_HELD_LAYERS="$(WRITES_HELD_LAYERS)" \
		> $(WRITES_TOP)/eco.log 2>&1 \
		|| { tail -20 $(WRITES_TOP)/eco.log; exit 1; }
	cp $(WRITES_TOP_RESULTS)/eco_start.sdc $(WRITES_TOP_RESULTS)/6_1_fill.sdc
	cp $(WRITES_TOP_RESULTS)/eco_start.sdc $(WRITES_TOP_RESULTS)/6_final.sdc
	grep -E "^Spare ECO" $(WRITES_TOP)/eco.log

$(WRITES_TOP)/final.def: $(WRITES_TOP_RESULTS)/6_1_fill.odb flow/scripts/common_route_report.tcl
	$(WRITES_TOP_FLOW) do-6_report
	cp $(WRITES_TOP_RESULTS)/6_final.def $@

$(WRITES_TOP)/final.v: $(WRITES_TOP)/final.def flow/scripts/common_write_netlist.tcl
	LAYOUT_DB=$(WRITES_TOP_RESULTS)/6_final.odb LAYOUT_NETLIST=$@ $(PNR) -exit \
		flow/scripts/common_write_netlist.tcl > $(WRITES_TOP)/final_netlist.log 2>&1

$(WRITES_TOP)/final.png: $(WRITES_TOP)/final.def flow/scripts/common_picture.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) LAYOUT_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	LAYOUT_LEFS="$(filter-out $(CHAN_LEF),$(TOP_VIEW_LEFS)) $(SPARE_CHAN)/garfish_chan.lef" \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/common_picture.tcl \
		> $(WRITES_TOP)/final_picture.log 2>&1

# The ECO's top is extracted by OpenROAD's extractor and scaled to the
# corners as the base's is (flow/extract.mk, open extraction).
WRITES_TOP_LEFS = $(FLAT_KIT_LEFS) $(FLAT_PAD_LEFS) $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(m).lef) \
	$(SPARE_CHAN)/garfish_chan.lef
WRITES_SCALE_min = 0.88,1.0
WRITES_SCALE_nom = 1.0
WRITES_SCALE_max = 1.12,1.0

$(WRITES_TOP)/spef/garfish_top_open.spef: $(WRITES_TOP)/final.def flow/scripts/common_extract_def.tcl
	$(call extract_open,$(WRITES_TOP_LEFS),$(WRITES_TOP)/final.def,$@)

$(WRITES_TOP_SPEFS): $(WRITES_TOP)/spef/garfish_top_%.spef: $(WRITES_TOP)/spef/garfish_top_open.spef scripts/spef_scale.py
	python3 scripts/spef_scale.py $< $@ $(WRITES_SCALE_$*)

# The chip's layout: the top streamed with the base partition, then the
# seal ring and fill as for the base.
$(WRITES_TOP_RESULTS)/6_final.gds: $(WRITES_TOP)/final.def $(SPARE_CHAN)/final.gds
	$(WRITES_TOP_FLOW) do-gds

$(WRITES_TOP)/final.gds: $(WRITES_TOP_RESULTS)/6_final.gds scripts/chip_fill.py $(FINISH_BUILD)/sealring.gds
	$(FINISH_PYTHON) scripts/chip_fill.py $< $(FINISH_BUILD)/sealring.gds $(basename $@).part.gds \
		--jobs $(FINISH_JOBS) > $(WRITES_TOP)/fill.log 2>&1 || { tail -20 $(WRITES_TOP)/fill.log; exit 1; }
	mv $(basename $@).part.gds $@

# EQUIVALENCE
# The ECO's top netlist against the patched RTL, with the base partition.
.PHONY: writes-equivalence writes-route-check writes-floorplan-check writes-flat-timing writes-clock-budget \
	writes-lanes writes-scan-shift writes-tm2-check writes-density-check

writes-equivalence: writes-top $(WRITES_SRC)/patched
	$(MAKE) --no-print-directory equivalence EQUIV_BUILD=$(WRITES_BUILD)/equiv \
		EQUIV_CHAN_RTL="$(POWER_CHAN_RTL)" EQUIV_CHAN_NETLIST=$(SPARE_CHAN)/final.v \
		EQUIV_TOP_RTL="$(WRITES_TOP_RTL) $(WRITES_SRC)/rtl/garfish_chan.sv" EQUIV_TOP_NETLIST=$(WRITES_TOP)/final.v

# OWN CHECKS ON THE ECO'S LAYOUT
# The base's checks, pointed at the ECO's top and the base partition. The
# route check reads the ECO stage's router report and antenna check.
WRITES_TOP_REPORTS = $(WRITES_TOP_WORK)/reports/ihp-sg13g2/garfish_top/base
WRITES_TOP_LOGS    = $(WRITES_TOP_WORK)/logs/ihp-sg13g2/garfish_top/base

WRITES_FLAT_VARS = CHECKS_BUILD=$(WRITES_BUILD)/checks LANES_BUILD=$(WRITES_BUILD)/lanes \
	FLAT_CHAN_SPEF=$(SPARE_CHAN)/spef/garfish_chan_%.spef FLAT_CHAN_DEF=$(SPARE_CHAN)/final.def \
	FLAT_CHAN_NETLIST=$(SPARE_CHAN)/final.v FLAT_TOP_SPEF=$(WRITES_TOP)/spef/garfish_top_%.spef \
	FLAT_TOP_DEF=$(WRITES_TOP)/final.def FLAT_TOP_NETLIST=$(WRITES_TOP)/final.v \
	FLAT_TOP_LEFS="$(FLAT_KIT_LEFS) $(FLAT_PAD_LEFS) $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(m).lef) $(SPARE_CHAN)/garfish_chan.lef"
# They run in the base's make, whose level folders are the base's, so that
# no older release's layout is taken for a view.
WRITES_FLAT = $(SPARE_MAKE) $(WRITES_FLAT_VARS)

# The ECO's incremental global route prints no overflow, so the figure is
# the base's global route, on which the ECO's routes are made.
writes-route-check: writes-top
	scripts/check_route.sh $(WRITES_TOP_REPORTS) $(WRITES_TOP_LOGS) \
		$(SPARE_TOP_WORK)/logs/ihp-sg13g2/garfish_top/base/5_1_grt.log

writes-floorplan-check: writes-top
	FLOORPLAN_ROUTED=1 LEVEL=garfish_top DEF=$(WRITES_TOP)/final.def CONFIG=flow/garfish_top/config.mk \
		LEFS="$(filter-out $(CHAN_LEF),$(TOP_LEFS)) $(SPARE_CHAN)/garfish_chan.lef $(TOP_PLATFORM)/lef/bondpad_70x70.lef" \
		$(CHECK_FLOORPLAN)

writes-flat-timing: writes-top
	$(WRITES_FLAT) flat-timing

writes-clock-budget: writes-top
	$(WRITES_FLAT) clock-budget

writes-lanes: writes-top
	$(WRITES_FLAT) lanes

writes-scan-shift: writes-top
	$(MAKE) --no-print-directory scan-shift SCAN_BUILD=$(WRITES_BUILD)/scan \
		SCAN_CHAN_NETLIST=$(SPARE_CHAN)/final.v SCAN_TOP_NETLIST=$(WRITES_TOP)/final.v

writes-tm2-check: writes-top
	TM2_DB=$(WRITES_TOP_RESULTS)/6_final.odb $(PNR) -exit scripts/tm2_check.tcl > $(WRITES_BUILD)/tm2.log 2>&1
	grep "FLW-0943" $(WRITES_BUILD)/tm2.log

writes-density-check: $(WRITES_TOP)/final.gds
	$(call run_density,$<,$(WRITES_BUILD)/finish/density)
	test "$$(cat $(WRITES_BUILD)/finish/density.status)" -eq 0

# PICTURE
# The ECO's top with the spares that it used marked in red, and the others
# in blue.
.PHONY: writes-picture

writes-picture: writes-top scripts/eco_picture.py
	$(ECO_PICTURE) $(addprefix --lef ,$(TOP_VIEW_LEFS:$(CHAN_LEF)=$(SPARE_CHAN)/garfish_chan.lef)) \
		--start $(SPARE_TOP)/final.def --eco $(WRITES_TOP)/final.def --spares spare_g \
		--changes $(WRITES_TOP_REPORTS)/eco_changes.txt --out doc/images/garfish_top_writes.png

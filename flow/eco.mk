# RELEASE 1.2 ECO
# Release 1.1 builds as before. The result handshake is a patch to a copy of
# its sources, and an ECO on each level's routed database: the partition's
# first, then the top's on the partition's new views.
ECO_BUILD     := build/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHFILE := eco/release_1_2.patch
# The copies take the whole bench folder, but only the locked bench's files
# are inputs, so that a bench file of the project's own clears no build.
ECO_SOURCES   := $(sort $(wildcard rtl/*.sv model/*.sv tb/models/*.v) tb/garfish_tb.sv tb/next_chip_node.sv)

.PHONY: eco-source eco-chan eco-top eco

# PATCHED SOURCES
eco-source: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHFILE) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCHFILE)
	touch $@

# PARTITION
ECO_CHAN         := $(ECO_BUILD)/garfish_chan
ECO_CHAN_RESULTS := $(ECO_CHAN)/results/ihp-sg13g2/garfish_chan/base
ECO_CHAN_RTL     := $(addprefix $(ECO_SRC)/,$(CHAN_RTL))
ECO_CHAN_LATENCY := $(ECO_CHAN)/core_latency.txt
ECO_CHAN_SPEFS   := $(foreach rc,min nom max,$(ECO_CHAN)/spef/garfish_chan_$(rc).spef)

ECO_CHAN_ORFS = $(ORFS) DESIGN_CONFIG=$(CHAN_ROOT)/flow/garfish_chan/config.mk \
	WORK_HOME=$(abspath $(ECO_CHAN)) FLOW_VARIANT=base CHAN_ROOT=$(CHAN_ROOT) \
	CHAN_NETLIST=$(abspath $(ECO_CHAN)/synth.v) CHAN_LIBS=$(abspath $(CHAN_LIBS)) \
	CORE_LATENCY_FILE=$(abspath $(ECO_CHAN_LATENCY))

eco-chan: $(ECO_CHAN)/final.def $(ECO_CHAN)/final.v $(ECO_CHAN)/final.gds $(ECO_CHAN)/final.png \
	$(ECO_CHAN_SPEFS) $(ECO_CHAN)/garfish_chan.lef

# The patched level synthesized whole: the netlist that sign-off compares
# the ECO's netlist with.
$(ECO_CHAN)/synth.v: $(ECO_SRC)/patched $(CHAN_SDC) $(SYNTH_SCRIPT) $(CHAN_BANK_LIBS)
	mkdir -p $(ECO_CHAN)/synth_reports
	$(SYNTH) $(SYNTH_SCRIPT) top=garfish_chan sdc=constraints/garfish_chan_func.sdc \
		lib=$(CHAN_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		lib=$(CHAN_LIBS)/$(CHAN_BANK)_slow_1p08V_125C.lib \
		lef=$(CHAN_PLATFORM)/lef/sg13g2_tech.lef lef=$(CHAN_PLATFORM)/lef/sg13g2_stdcell.lef \
		lef=$(CHAN_PLATFORM)/lef/$(CHAN_BANK).lef \
		threads=$(FLOW_THREADS) reports=$(ECO_CHAN)/synth_reports netlist=$@ $(ECO_CHAN_RTL) \
		> $(ECO_CHAN)/synth.log 2>&1 || { tail -20 $(ECO_CHAN)/synth.log; exit 1; }

# The logic that the ECO adds, synthesized alone with the same cells.
ECO_PATCH_SYNTH = $(SYNTH) $(SYNTH_SCRIPT) top=$(1) sdc=eco/$(1).sdc \
	lib=$(CHAN_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	lef=$(CHAN_PLATFORM)/lef/sg13g2_tech.lef lef=$(CHAN_PLATFORM)/lef/sg13g2_stdcell.lef \
	threads=$(FLOW_THREADS) reports=$(2)/patch_reports netlist=$(2)/patch.v \
	rtl/sync_2ff.sv eco/$(1).sv > $(2)/patch.log 2>&1 || { tail -20 $(2)/patch.log; exit 1; }

$(ECO_CHAN)/patch.v: eco/garfish_chan_logic.sv eco/garfish_chan_logic.sdc rtl/sync_2ff.sv $(SYNTH_SCRIPT)
	mkdir -p $(ECO_CHAN)
	$(call ECO_PATCH_SYNTH,garfish_chan_logic,$(ECO_CHAN))

# The ECO stage starts from release 1.1's routed database and writes the
# database that the flow's final stage reads.
$(ECO_CHAN_RESULTS)/6_1_fill.odb: $(CHAN_BUILD)/final.def $(ECO_CHAN)/patch.v $(ECO_CHAN)/synth.v \
		eco/chan_eco.tcl eco/common_eco.tcl
	rm -rf $(ECO_CHAN_RESULTS)
	mkdir -p $(ECO_CHAN_RESULTS)
	cp $(CHAN_RESULTS)/6_final.odb $(ECO_CHAN_RESULTS)/eco_start.odb
	cp $(CHAN_RESULTS)/6_final.sdc $(ECO_CHAN_RESULTS)/eco_start.sdc
	$(ECO_CHAN_ORFS) run RUN_SCRIPT=$(CHAN_ROOT)/eco/chan_eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_PATCH=$(abspath $(ECO_CHAN)/patch.v) > $(ECO_CHAN)/eco.log 2>&1 || { tail -20 $(ECO_CHAN)/eco.log; exit 1; }
	cp $(ECO_CHAN_RESULTS)/eco_start.sdc $(ECO_CHAN_RESULTS)/6_1_fill.sdc
	cp $(ECO_CHAN_RESULTS)/eco_start.sdc $(ECO_CHAN_RESULTS)/6_final.sdc
	grep -E "^ECO:" $(ECO_CHAN)/eco.log

$(ECO_CHAN)/final.def: $(ECO_CHAN_RESULTS)/6_1_fill.odb flow/scripts/common_route_report.tcl
	rm -f $(ECO_CHAN_LATENCY)
	$(ECO_CHAN_ORFS) do-6_report
	test -s $(ECO_CHAN_LATENCY)
	cp $(ECO_CHAN_RESULTS)/6_final.def $@

$(ECO_CHAN_LATENCY): $(ECO_CHAN)/final.def

$(ECO_CHAN)/final.v: $(ECO_CHAN)/final.def flow/scripts/common_write_netlist.tcl
	LAYOUT_DB=$(ECO_CHAN_RESULTS)/6_final.odb LAYOUT_NETLIST=$@ $(PNR) -exit -no_splash \
		flow/scripts/common_write_netlist.tcl > $(ECO_CHAN)/final_netlist.log 2>&1

$(ECO_CHAN)/final.gds: $(ECO_CHAN)/final.def
	$(ECO_CHAN_ORFS) do-gds
	cp $(ECO_CHAN_RESULTS)/6_final.gds $@

$(ECO_CHAN)/final.png: $(ECO_CHAN)/final.def flow/scripts/common_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(CHAN_PLATFORM) LAYOUT_DEF=$< LAYOUT_PICTURE=$@ \
		LAYOUT_LEFS=$(CHAN_PLATFORM)/lef/$(CHAN_BANK).lef \
		openroad -exit -no_splash flow/scripts/common_picture.tcl > $(ECO_CHAN)/final_picture.log 2>&1

$(ECO_CHAN_SPEFS): $(ECO_CHAN)/spef/garfish_chan_%.spef: $(ECO_CHAN)/final.def scripts/spef_scale.py
	mkdir -p $(@D)
	python3 scripts/spef_scale.py $(ECO_CHAN_RESULTS)/6_final.spef $@ $(EXTRACT_SCALE_$*)

# Timing views of the changed partition, each corner in a session of its
# own, as for the release.
$(ECO_CHAN)/garfish_chan_%.lib: $(ECO_CHAN)/final.def flow/scripts/common_abstract.tcl $(ECO_CHAN_SPEFS)
	$(ECO_CHAN_ORFS) run RUN_SCRIPT=$(CHAN_ROOT)/flow/scripts/common_abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$* ABSTRACT_SOURCE=6_final ABSTRACT_CORNER=$* \
		ABSTRACT_SPEF=$(abspath $(ECO_CHAN)/spef/garfish_chan_$(CHAN_RC_$*).spef) \
		ABSTRACT_LIB=$(abspath $@) ABSTRACT_LEF=$(abspath $(ECO_CHAN)/garfish_chan_$*.lef) \
		> $(ECO_CHAN)/abstract_$*.log 2>&1

$(ECO_CHAN)/garfish_chan.lef: $(ECO_CHAN)/garfish_chan_slow.lib $(ECO_CHAN)/garfish_chan_typ.lib \
		$(ECO_CHAN)/garfish_chan_fast.lib
	cp $(ECO_CHAN)/garfish_chan_slow.lef $@

# TOP
ECO_TOP         := $(ECO_BUILD)/garfish_top
ECO_TOP_WORK    := $(CURDIR)/$(ECO_BUILD)/flowtop
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/ihp-sg13g2/garfish_top/base
ECO_TOP_RTL     := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_TOP_SPEFS   := $(foreach rc,min nom max,$(ECO_TOP)/spef/garfish_top_$(rc).spef)
ECO_CHAN_LIBS   := $(foreach corner,slow typ fast,$(ECO_CHAN)/garfish_chan_$(corner).lib)

ECO_TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP_WORK) \
	CHAN_LEF=$(abspath $(ECO_CHAN)/garfish_chan.lef) CHAN_GDS=$(abspath $(ECO_CHAN)/final.gds) \
	CHAN_SLOW_LIB=$(abspath $(ECO_CHAN)/garfish_chan_slow.lib) \
	CHAN_FAST_LIB=$(abspath $(ECO_CHAN)/garfish_chan_fast.lib) \
	CHAN_TYP_LIB=$(abspath $(ECO_CHAN)/garfish_chan_typ.lib) \
	PARTITION_LATENCY_FILE=$(abspath $(ECO_CHAN_LATENCY))

eco-top: $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.gds $(ECO_TOP)/final.png $(ECO_TOP_SPEFS)

eco: eco-chan eco-top

$(ECO_TOP)/synth.v: $(ECO_SRC)/patched $(TOP_SDC) $(ECO_CHAN)/garfish_chan.lef $(SYNTH_SCRIPT)
	mkdir -p $(ECO_TOP)
	$(SYNTH) $(SYNTH_SCRIPT) top=garfish_top sdc=constraints/garfish_top_func.sdc \
		netlist=$@ reports=$(ECO_TOP)/synth_reports threads=$(FLOW_THREADS) \
		$(addprefix lib=,$(filter-out $(CHAN_SLOW_LIB),$(TOP_LIBS)) $(ECO_CHAN)/garfish_chan_slow.lib) \
		$(addprefix lef=,$(filter-out $(CHAN_LEF),$(TOP_LEFS)) $(ECO_CHAN)/garfish_chan.lef) $(ECO_TOP_RTL) \
		> $(ECO_TOP)/synth.log 2>&1 || { tail -20 $(ECO_TOP)/synth.log; exit 1; }

$(ECO_TOP)/patch.v: eco/garfish_top_logic.sv eco/garfish_top_logic.sdc rtl/sync_2ff.sv $(SYNTH_SCRIPT)
	mkdir -p $(ECO_TOP)
	$(call ECO_PATCH_SYNTH,garfish_top_logic,$(ECO_TOP))

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(TOP_BUILD)/final.def $(ECO_TOP)/patch.v $(ECO_TOP)/synth.v \
		eco/top_eco.tcl eco/common_eco.tcl $(ECO_CHAN)/garfish_chan.lef $(ECO_CHAN_LATENCY)
	rm -rf $(ECO_TOP_RESULTS)
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/eco_start.sdc
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/top_eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_PATCH=$(abspath $(ECO_TOP)/patch.v) > $(ECO_TOP)/eco.log 2>&1 || { tail -20 $(ECO_TOP)/eco.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/eco_start.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	cp $(ECO_TOP_RESULTS)/eco_start.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	grep -E "^ECO:" $(ECO_TOP)/eco.log

$(ECO_TOP)/final.def: $(ECO_TOP_RESULTS)/6_1_fill.odb flow/scripts/common_route_report.tcl
	$(ECO_TOP_FLOW) do-6_report
	cp $(ECO_TOP_RESULTS)/6_final.def $@

$(ECO_TOP)/final.v: $(ECO_TOP)/final.def flow/scripts/common_write_netlist.tcl
	LAYOUT_DB=$(ECO_TOP_RESULTS)/6_final.odb LAYOUT_NETLIST=$@ $(PNR) -exit \
		flow/scripts/common_write_netlist.tcl > $(ECO_TOP)/final_netlist.log 2>&1

$(ECO_TOP)/final.png: $(ECO_TOP)/final.def flow/scripts/common_picture.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) LAYOUT_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	LAYOUT_LEFS="$(filter-out $(CHAN_LEF),$(TOP_VIEW_LEFS)) $(ECO_CHAN)/garfish_chan.lef" \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/common_picture.tcl \
		> $(ECO_TOP)/final_picture.log 2>&1

$(ECO_TOP_SPEFS): $(ECO_TOP)/spef/garfish_top_%.spef: $(ECO_TOP)/final.def scripts/spef_scale.py
	mkdir -p $(@D)
	python3 scripts/spef_scale.py $(ECO_TOP_RESULTS)/6_final.spef $@ $(EXTRACT_SCALE_$*)

# The chip's layout: the top streamed with the changed partition, then the
# seal ring and fill as for the release.
$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP)/final.def $(ECO_CHAN)/final.gds
	$(ECO_TOP_FLOW) do-gds

$(ECO_TOP)/final.gds: $(ECO_TOP_RESULTS)/6_final.gds scripts/chip_fill.py $(FINISH_BUILD)/sealring.gds
	$(FINISH_PYTHON) scripts/chip_fill.py $< $(FINISH_BUILD)/sealring.gds $(basename $@).part.gds \
		--jobs $(FINISH_JOBS) > $(ECO_TOP)/fill.log 2>&1 || { tail -20 $(ECO_TOP)/fill.log; exit 1; }
	mv $(basename $@).part.gds $@

# COMPARISON WITH THE RELEASE
# The registers that the patched RTL's synthesis has and the released
# netlist lacks must be exactly those that the ECO's patch adds, and none may
# go. A copy of the partition's patch without its last flop must fail.
ECO_COMPARE = python3 scripts/eco_compare.py

.PHONY: eco-compare eco-compare-bad

eco-compare: $(ECO_CHAN)/synth.v $(ECO_CHAN)/patch.v $(ECO_TOP)/synth.v $(ECO_TOP)/patch.v \
		$(CHAN_BUILD)/final.v $(TOP_BUILD)/final.v scripts/eco_compare.py
	$(ECO_COMPARE) --synth $(ECO_CHAN)/synth.v --released $(CHAN_BUILD)/final.v \
		--patch $(ECO_CHAN)/patch.v --prefix u_regs. > $(ECO_CHAN)/compare.txt; status=$$?; \
		tail -1 $(ECO_CHAN)/compare.txt; test $$status -eq 0
	$(ECO_COMPARE) --synth $(ECO_TOP)/synth.v --released $(TOP_BUILD)/final.v \
		--patch $(ECO_TOP)/patch.v --prefix u_top_regs. > $(ECO_TOP)/compare.txt; status=$$?; \
		tail -1 $(ECO_TOP)/compare.txt; test $$status -eq 0

eco-compare-bad: $(ECO_CHAN)/synth.v $(ECO_CHAN)/patch.v $(CHAN_BUILD)/final.v scripts/eco_compare.py
	mkdir -p $(ECO_BUILD)/compare_bad
	awk '/sg13g2_dfrbpq/ { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) \
		if (i < last || i > last + 5) print line[i] }' $(ECO_CHAN)/patch.v > $(ECO_BUILD)/compare_bad/patch.v
	! cmp -s $(ECO_CHAN)/patch.v $(ECO_BUILD)/compare_bad/patch.v
	! $(ECO_COMPARE) --synth $(ECO_CHAN)/synth.v --released $(CHAN_BUILD)/final.v \
		--patch $(ECO_BUILD)/compare_bad/patch.v --prefix u_regs. > $(ECO_BUILD)/compare_bad/compare.txt
	grep "^FAIL: the patch lacks" $(ECO_BUILD)/compare_bad/compare.txt

# EQUIVALENCE
# Each level's ECO netlist against the patched RTL.
ECO_EQUIV = $(MAKE) --no-print-directory equivalence EQUIV_CHAN_RTL="$(ECO_CHAN_RTL)" \
	EQUIV_TOP_RTL="$(ECO_TOP_RTL) $(ECO_SRC)/rtl/garfish_chan.sv"

.PHONY: eco-equivalence

eco-equivalence: eco
	$(ECO_EQUIV) EQUIV_BUILD=$(ECO_BUILD)/equiv \
		EQUIV_CHAN_NETLIST=$(ECO_CHAN)/final.v EQUIV_TOP_NETLIST=$(ECO_TOP)/final.v

# OWN CHECKS ON THE ECO'S LAYOUT
# The release's checks, pointed at the ECO's views. The route check reads the
# ECO stage's router report and its incremental global route.
ECO_CHAN_REPORTS = $(ECO_CHAN)/reports/ihp-sg13g2/garfish_chan/base
ECO_CHAN_LOGS    = $(ECO_CHAN)/logs/ihp-sg13g2/garfish_chan/base
ECO_TOP_REPORTS  = $(ECO_TOP_WORK)/reports/ihp-sg13g2/garfish_top/base
ECO_TOP_LOGS     = $(ECO_TOP_WORK)/logs/ihp-sg13g2/garfish_top/base

ECO_FLAT = $(MAKE) --no-print-directory CHECKS_BUILD=$(ECO_BUILD)/checks LANES_BUILD=$(ECO_BUILD)/lanes \
	FLAT_CHAN_SPEF=$(ECO_CHAN)/spef/garfish_chan_%.spef FLAT_CHAN_DEF=$(ECO_CHAN)/final.def \
	FLAT_CHAN_NETLIST=$(ECO_CHAN)/final.v FLAT_TOP_SPEF=$(ECO_TOP)/spef/garfish_top_%.spef \
	FLAT_TOP_DEF=$(ECO_TOP)/final.def FLAT_TOP_NETLIST=$(ECO_TOP)/final.v \
	FLAT_TOP_LEFS="$(FLAT_KIT_LEFS) $(FLAT_PAD_LEFS) $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(m).lef) $(ECO_CHAN)/garfish_chan.lef"

.PHONY: eco-route-check eco-floorplan-check eco-flat-timing eco-clock-budget eco-lanes eco-scan-shift \
	eco-tm2-check eco-density-check

eco-route-check: eco
	scripts/check_route.sh $(ECO_CHAN_REPORTS) $(ECO_CHAN_LOGS) $(ECO_CHAN_LOGS)/eco.log
	scripts/check_route.sh $(ECO_TOP_REPORTS) $(ECO_TOP_LOGS) $(ECO_TOP_LOGS)/eco.log

# The floorplan and scan rules on the routed layouts, whose utilization
# includes the tree and the routed repair and is printed only.
eco-floorplan-check: eco
	FLOORPLAN_ROUTED=1 LEVEL=garfish_chan DEF=$(ECO_CHAN)/final.def CONFIG=flow/garfish_chan/config.mk \
		LEFS="$(CHAN_CHECK_LEFS)" $(CHECK_FLOORPLAN)
	FLOORPLAN_ROUTED=1 LEVEL=garfish_top DEF=$(ECO_TOP)/final.def CONFIG=flow/garfish_top/config.mk \
		LEFS="$(filter-out $(CHAN_LEF),$(TOP_LEFS)) $(ECO_CHAN)/garfish_chan.lef $(TOP_PLATFORM)/lef/bondpad_70x70.lef" \
		$(CHECK_FLOORPLAN)

eco-flat-timing: eco
	$(ECO_FLAT) flat-timing

eco-clock-budget: eco
	$(ECO_FLAT) clock-budget

eco-lanes: eco
	$(ECO_FLAT) lanes

eco-scan-shift: eco
	$(MAKE) --no-print-directory scan-shift SCAN_BUILD=$(ECO_BUILD)/scan \
		SCAN_CHAN_NETLIST=$(ECO_CHAN)/final.v SCAN_TOP_NETLIST=$(ECO_TOP)/final.v

eco-tm2-check: eco
	TM2_DB=$(ECO_TOP_RESULTS)/6_final.odb $(PNR) -exit scripts/tm2_check.tcl > $(ECO_BUILD)/tm2.log 2>&1
	grep "FLW-0943" $(ECO_BUILD)/tm2.log

eco-density-check: $(ECO_TOP)/final.gds
	$(call run_density,$<,$(ECO_BUILD)/finish/density)
	test "$$(cat $(ECO_BUILD)/finish/density.status)" -eq 0

# PICTURES
# Each level's routed layout with the cells that its ECO added marked.
ECO_PICTURE = $(or $(PYTHON_EXE),python3) scripts/eco_picture.py --lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef

.PHONY: eco-pictures

eco-pictures: $(ECO_CHAN)/final.def $(ECO_TOP)/final.def scripts/eco_picture.py
	$(ECO_PICTURE) --lef $(TOP_PLATFORM)/lef/$(CHAN_BANK).lef --start $(CHAN_BUILD)/final.def \
		--eco $(ECO_CHAN)/final.def --out doc/images/garfish_chan_eco.png
	$(ECO_PICTURE) $(addprefix --lef ,$(TOP_VIEW_LEFS:$(CHAN_LEF)=$(ECO_CHAN)/garfish_chan.lef)) \
		--start $(TOP_BUILD)/final.def --eco $(ECO_TOP)/final.def --out doc/images/garfish_top_eco.png

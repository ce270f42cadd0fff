include $(dir $(lastword $(MAKEFILE_LIST)))../tools/flow.mk

# CHANNEL PARTITION
CHAN_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHAN_BUILD    := build/garfish_chan
CHAN_NETLIST  := $(CHAN_BUILD)/synth.v
CHAN_RESULTS  := $(CHAN_BUILD)/results/ihp-sg13g2/garfish_chan/base
CHAN_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHAN_LIBS     := $(CHAN_BUILD)/lib
CHAN_SPEF_DIR := $(CHAN_BUILD)/spef
CHAN_BANK     := RM_IHPSG13_1P_64x64_c2_bm_bist
CHAN_BANK_LIBS := $(CHAN_LIBS)/$(CHAN_BANK)_slow_1p08V_125C.lib \
	$(CHAN_LIBS)/$(CHAN_BANK)_fast_1p32V_m55C.lib $(CHAN_LIBS)/$(CHAN_BANK)_typ_1p20V_25C.lib

CHAN_CONFIG   ?= flow/garfish_chan/config.mk

CHAN_TOP_ONLY := garfish_top pad_in pad_out replica_bcast transpose_buf spatial_fft \
	angle_interp pulse_seq top_regs sram_256x32 sram_2p_256x32
CHAN_RTL := rtl/garfish_pkg.sv $(filter-out rtl/garfish_pkg.sv $(CHAN_TOP_ONLY:%=rtl/%.sv), \
	$(sort $(wildcard rtl/*.sv)))
CHAN_SDC := constraints/garfish_chan_func.sdc constraints/garfish_chan_shift.sdc \
	constraints/garfish_chan.sdc

CHAN_LATENCY  := $(CHAN_BUILD)/core_latency.txt

CHAN_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(CHAN_CONFIG)) \
	WORK_HOME=$(abspath $(CHAN_BUILD)) FLOW_VARIANT=base CHAN_ROOT=$(CHAN_ROOT) \
	CHAN_NETLIST=$(abspath $(CHAN_NETLIST)) CHAN_LIBS=$(abspath $(CHAN_LIBS)) \
	CORE_LATENCY_FILE=$(abspath $(CHAN_LATENCY))

.PHONY: chan-synth chan-floorplan chan-place chan-abstract

# BANK VIEWS
# The kit's bank views limit the read data pins to 6.4e-14 pF, a unit slip
# for the 0.064 pF that their own tables reach, which no load can meet. The
# tools read copies with the limit in picofarads.
$(CHAN_LIBS)/$(CHAN_BANK)_%.lib: $(CHAN_PLATFORM)/lib/$(CHAN_BANK)_%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# SYNTHESIS
chan-synth: $(CHAN_RESULTS)/1_synth.odb

$(CHAN_NETLIST): $(CHAN_RTL) $(CHAN_SDC) $(SYNTH_SCRIPT) $(CHAN_BANK_LIBS)
	mkdir -p $(CHAN_BUILD)/synth_reports
	$(SYNTH) $(SYNTH_SCRIPT) top=garfish_chan sdc=constraints/garfish_chan_func.sdc \
		lib=$(CHAN_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		lib=$(CHAN_LIBS)/$(CHAN_BANK)_slow_1p08V_125C.lib \
		lef=$(CHAN_PLATFORM)/lef/sg13g2_tech.lef \
		lef=$(CHAN_PLATFORM)/lef/sg13g2_stdcell.lef \
		lef=$(CHAN_PLATFORM)/lef/$(CHAN_BANK).lef \
		threads=$(FLOW_THREADS) reports=$(CHAN_BUILD)/synth_reports netlist=$@ $(CHAN_RTL) \
		> $(CHAN_BUILD)/synth.log 2>&1 || { tail -20 $(CHAN_BUILD)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(CHAN_BUILD)/synth.log

# The flow starts from this netlist and the functional constraints in place
# of its own synthesis.
$(CHAN_RESULTS)/1_synth.odb: $(CHAN_NETLIST)
	mkdir -p $(@D)
	cp $(CHAN_NETLIST) $(@D)/1_2_yosys.v
	cp constraints/garfish_chan_func.sdc $(@D)/1_2_yosys.sdc
	$(CHAN_ORFS) do-1_synth

# FLOORPLAN
chan-floorplan: $(CHAN_RESULTS)/2_floorplan.odb

$(CHAN_RESULTS)/2_floorplan.odb: $(CHAN_RESULTS)/1_synth.odb flow/garfish_chan/config.mk $(CHAN_CONFIG) \
		flow/scripts/chan_outline.tcl flow/scripts/chan_scan_swap.tcl \
		flow/scripts/chan_macros.tcl flow/scripts/chan_pins.tcl flow/scripts/chan_pdn.tcl \
		flow/scripts/common_tracks.tcl flow/scripts/common_layers.tcl flow/scripts/common_rows.tcl
	$(CHAN_ORFS) do-floorplan

# PLACEMENT
# The placed DEF and a picture of it are written beside the stage's
# database.
chan-place: $(CHAN_BUILD)/placed.def $(CHAN_BUILD)/placed.png

$(CHAN_RESULTS)/3_place.odb: $(CHAN_RESULTS)/2_floorplan.odb flow/scripts/chan_scan_stitch.tcl \
		flow/scripts/common_scan_order.tcl flow/scripts/chan_lane_place.tcl $(CHAN_EXTRA_HOOKS)
	$(CHAN_ORFS) do-place

$(CHAN_BUILD)/placed.def: $(CHAN_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(PNR) -exit -no_splash flow/scripts/common_write_def.tcl \
		> $(CHAN_BUILD)/logs/placed_def.log 2>&1

$(CHAN_BUILD)/placed.png: $(CHAN_BUILD)/placed.def flow/scripts/common_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(CHAN_PLATFORM) LAYOUT_DEF=$< LAYOUT_PICTURE=$@ \
		LAYOUT_LEFS=$(CHAN_PLATFORM)/lef/$(CHAN_BANK).lef \
		openroad -exit -no_splash flow/scripts/common_picture.tcl \
		> $(CHAN_BUILD)/logs/placed_picture.log 2>&1

# ABSTRACT
# Views of the routed partition for the top: the LEF and one timing view a
# corner, each corner in a session of its own.
chan-abstract: $(CHAN_BUILD)/garfish_chan.lef $(CHAN_BUILD)/garfish_chan_slow.lib \
	$(CHAN_BUILD)/garfish_chan_fast.lib $(CHAN_BUILD)/garfish_chan_typ.lib

# Each corner reads the extraction at its own RC corner.
CHAN_RC_slow := max
CHAN_RC_typ  := nom
CHAN_RC_fast := min

$(CHAN_BUILD)/garfish_chan_%.lib: $(CHAN_BUILD)/final.def flow/scripts/common_abstract.tcl \
		$(CHAN_SPEF_DIR)/garfish_chan_min.spef $(CHAN_SPEF_DIR)/garfish_chan_nom.spef $(CHAN_SPEF_DIR)/garfish_chan_max.spef
	$(CHAN_ORFS) run RUN_SCRIPT=$(CHAN_ROOT)/flow/scripts/common_abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$* ABSTRACT_SOURCE=6_final ABSTRACT_CORNER=$* \
		ABSTRACT_SPEF=$(abspath $(CHAN_SPEF_DIR)/garfish_chan_$(CHAN_RC_$*).spef) \
		ABSTRACT_LIB=$(abspath $@) ABSTRACT_LEF=$(abspath $(CHAN_BUILD)/garfish_chan_$*.lef) \
		> $(CHAN_BUILD)/logs/abstract_$*.log 2>&1

$(CHAN_BUILD)/garfish_chan.lef: $(CHAN_BUILD)/garfish_chan_slow.lib
	cp $(CHAN_BUILD)/garfish_chan_slow.lef $@

# CLOCK TREE
# The tree, global routing, detailed routing and fill continue from the
# placement in the same work area.
.PHONY: chan-cts chan-grt chan-route chan-final

CHAN_CTS_SCRIPTS := flow/scripts/chan_cts_roots.tcl flow/scripts/chan_cts.tcl flow/scripts/common_clock.tcl \
	flow/scripts/chan_lane_clock.tcl flow/scripts/common_modes.tcl

chan-cts: $(CHAN_RESULTS)/4_cts.odb

$(CHAN_RESULTS)/4_cts.odb: $(CHAN_RESULTS)/3_place.odb $(CHAN_CTS_SCRIPTS) $(CHAN_SDC)
	$(CHAN_ORFS) do-cts

# GLOBAL ROUTE
chan-grt: $(CHAN_RESULTS)/5_1_grt.odb

$(CHAN_RESULTS)/5_1_grt.odb: $(CHAN_RESULTS)/4_cts.odb flow/scripts/chan_route_global.tcl
	$(CHAN_ORFS) do-5_1_grt

# DETAILED ROUTE AND FILL
chan-route: $(CHAN_RESULTS)/5_route.odb

$(CHAN_RESULTS)/5_route.odb: $(CHAN_RESULTS)/5_1_grt.odb flow/scripts/common_route_repair.tcl \
		flow/scripts/chan_route_clock.tcl flow/scripts/common_clock.tcl $(ROUTED_REPAIR_TCL)
	$(CHAN_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL REPORT
# The routed DEF that sign-off reads is copied beside the placed one. The
# final report also writes the core clock's latency behind the pin, which
# the top's routed clock stage reads.
chan-final: $(CHAN_BUILD)/final.def $(CHAN_BUILD)/final.v $(CHAN_BUILD)/final.png

# TIMING ECO
# A configuration that sets CHAN_TIMING_ECO = 1 puts the routed and filled
# partition through the timing ECO ahead of the final report, which then
# writes the DEF, netlist and parasitics that the other rules read from the
# ECO's database. The database before the ECO is kept as
# 6_1_fill_before_eco.odb.
CHAN_TIMING_ECO := $(shell sed -n 's/^export CHAN_TIMING_ECO *= *//p' $(CHAN_CONFIG))
CHAN_ECO_LOG    := $(CHAN_BUILD)/logs/timing_eco.log

ifeq ($(CHAN_TIMING_ECO),1)
$(CHAN_BUILD)/final.def: $(CHAN_RESULTS)/5_route.odb flow/scripts/common_route_report.tcl \
		flow/scripts/chan_eco_timing.tcl scripts/spef_scale.py $(CHAN_CONFIG)
	rm -f $(CHAN_LATENCY)
	mkdir -p $(dir $(CHAN_ECO_LOG))
	$(CHAN_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	mv $(CHAN_RESULTS)/6_1_fill.odb $(CHAN_RESULTS)/6_1_fill_before_eco.odb
	$(CHAN_ORFS) run RUN_SCRIPT=$(CHAN_ROOT)/flow/scripts/chan_eco_timing.tcl RUN_LOG_NAME_STEM=6_1_timing_eco \
		TIMING_ECO_SOURCE=$(abspath $(CHAN_RESULTS)/6_1_fill_before_eco.odb) \
		TIMING_ECO_RESULT=$(abspath $(CHAN_RESULTS)/6_1_fill.odb) \
		SPEF_SCALE_SCRIPT=$(CHAN_ROOT)/scripts/spef_scale.py \
		EXTRACT_SCALE_max=$(EXTRACT_SCALE_max) EXTRACT_SCALE_min=$(EXTRACT_SCALE_min) \
		> $(CHAN_ECO_LOG) 2>&1 || { tail -20 $(CHAN_ECO_LOG); exit 1; }
	grep "^Timing ECO: " $(CHAN_ECO_LOG) | grep -v "^Timing ECO: cell "
	$(CHAN_ORFS) do-6_report elapsed
	test -s $(CHAN_LATENCY)
	cp $(CHAN_RESULTS)/6_final.def $@
else
$(CHAN_BUILD)/final.def: $(CHAN_RESULTS)/5_route.odb flow/scripts/common_route_report.tcl
	rm -f $(CHAN_LATENCY)
	$(CHAN_ORFS) do-finish
	test -s $(CHAN_LATENCY)
	cp $(CHAN_RESULTS)/6_final.def $@
endif

$(CHAN_LATENCY): $(CHAN_BUILD)/final.def

$(CHAN_BUILD)/final.png: $(CHAN_BUILD)/final.def flow/scripts/common_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(CHAN_PLATFORM) LAYOUT_DEF=$< LAYOUT_PICTURE=$@ \
		LAYOUT_LEFS=$(CHAN_PLATFORM)/lef/$(CHAN_BANK).lef \
		openroad -exit -no_splash flow/scripts/common_picture.tcl \
		> $(CHAN_BUILD)/logs/final_picture.log 2>&1

# The routed netlist, with the flow's tree, repair and scan cells.
$(CHAN_BUILD)/final.v: $(CHAN_BUILD)/final.def flow/scripts/common_write_netlist.tcl
	LAYOUT_DB=$(CHAN_RESULTS)/6_final.odb LAYOUT_NETLIST=$@ $(PNR) -exit -no_splash \
		flow/scripts/common_write_netlist.tcl > $(CHAN_BUILD)/logs/final_netlist.log 2>&1

# GDS
# The routed layout streamed with the kit's cells and banks merged in.
.PHONY: chan-gds
chan-gds: $(CHAN_BUILD)/final.gds

$(CHAN_BUILD)/final.gds: $(CHAN_BUILD)/final.def
	$(CHAN_ORFS) do-gds
	cp $(CHAN_RESULTS)/6_final.gds $@

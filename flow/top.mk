include tools/flow.mk

# TOP LEVEL
TOP_BUILD   = build/garfish_top
TOP_SPEF_DIR = $(TOP_BUILD)/spef
TOP_WORK    = $(CURDIR)/build/flowtop
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/garfish_top/base
TOP_CONFIG ?= $(CURDIR)/flow/garfish_top/config.mk
TOP_NETLIST = $(TOP_BUILD)/synth.v
TOP_SDC     = constraints/garfish_top_func.sdc constraints/garfish_top.sdc

TOP_RTL ?= rtl/garfish_pkg.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_2ff.sv \
	rtl/reset_sync.sv rtl/ring_node.sv rtl/sram_256x32.sv rtl/sram_2p_256x32.sv \
	rtl/pad_in.sv rtl/pad_out.sv rtl/replica_bcast.sv rtl/transpose_buf.sv \
	rtl/spatial_fft.sv rtl/angle_interp.sv rtl/pulse_seq.sv rtl/top_regs.sv \
	rtl/garfish_top.sv

# PARTITION VIEWS
# The partition is a macro here, with the views that its own flow writes.
CHAN_VIEWS    ?= build/garfish_chan
CHAN_LEF      ?= $(CHAN_VIEWS)/garfish_chan.lef
CHAN_GDS      ?= $(CHAN_VIEWS)/final.gds
CHAN_SLOW_LIB ?= $(CHAN_VIEWS)/garfish_chan_slow.lib
CHAN_FAST_LIB ?= $(CHAN_VIEWS)/garfish_chan_fast.lib
CHAN_TYP_LIB  ?= $(CHAN_VIEWS)/garfish_chan_typ.lib
CHAN_CORE_LATENCY ?= $(CHAN_VIEWS)/core_latency.txt
TOP_VIEWS = CHAN_LEF=$(abspath $(CHAN_LEF)) CHAN_GDS=$(abspath $(CHAN_GDS)) \
	CHAN_SLOW_LIB=$(abspath $(CHAN_SLOW_LIB)) CHAN_FAST_LIB=$(abspath $(CHAN_FAST_LIB)) \
	CHAN_TYP_LIB=$(abspath $(CHAN_TYP_LIB)) PARTITION_LATENCY_FILE=$(abspath $(CHAN_CORE_LATENCY))

# KIT FILES
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS    = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_LIBS = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(TOP_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
	$(CHAN_SLOW_LIB)
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(TOP_PLATFORM)/lef/sg13g2_io.lef \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(m).lef) \
	$(CHAN_LEF)

# SYNTHESIS
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(CHAN_SLOW_LIB) $(CHAN_LEF) $(SYNTH_SCRIPT)
	mkdir -p $(TOP_BUILD)
	$(SYNTH) $(SYNTH_SCRIPT) top=garfish_top sdc=constraints/garfish_top_func.sdc \
		netlist=$@ reports=$(TOP_BUILD)/synth_reports threads=$(FLOW_THREADS) \
		$(addprefix lib=,$(TOP_LIBS)) $(addprefix lef=,$(TOP_LEFS)) $(TOP_RTL) \
		> $(TOP_BUILD)/synth.log 2>&1

# LAYOUT
# The flow starts from our netlist and constraints, which take the place of
# its own synthesis results. A new netlist, SDC, setting or hook script
# clears the earlier stages, because the flow is told not to rebuild from
# these two files.
TOP_HOOKS = $(addprefix flow/scripts/,top_floorplan.tcl top_pads.tcl top_macros.tcl top_pdn.tcl \
	top_tm2_spacing.tcl top_scan_swap.tcl top_scan_stitch.tcl top_place_repair.tcl \
	common_tracks.tcl common_layers.tcl common_rows.tcl common_scan_order.tcl) $(TOP_EXTRA_HOOKS)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS)
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	cp constraints/garfish_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_RESULTS)/1_2_yosys.v

TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) $(TOP_VIEWS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-placed
top-synth: $(TOP_NETLIST)

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
		$(CHAN_LEF) $(CHAN_SLOW_LIB) $(CHAN_TYP_LIB) $(CHAN_FAST_LIB)
	$(TOP_FLOW) place

# PLACED VIEWS
# A DEF of the placed top, its picture, and its utilization and timing at
# the slow corner.
TOP_VIEW_LEFS = $(TOP_PLATFORM)/lef/sg13g2_io.lef $(TOP_PLATFORM)/lef/bondpad_70x70.lef \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(m).lef) $(CHAN_LEF)

top-placed: top-place
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_DEF=$(TOP_BUILD)/placed.def \
		$(PNR) -threads $(FLOW_THREADS) -exit flow/scripts/common_write_def.tcl > $(TOP_BUILD)/def.log 2>&1
	PLATFORM_DIR=$(TOP_PLATFORM) LAYOUT_LEFS="$(TOP_VIEW_LEFS)" LAYOUT_DEF=$(TOP_BUILD)/placed.def \
	LAYOUT_PICTURE=$(TOP_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/common_picture.tcl \
		> $(TOP_BUILD)/picture.log 2>&1
	TOP_REPORT_ODB=$(TOP_RESULTS)/3_place.odb TOP_REPORT_SDC=$(TOP_RESULTS)/3_place.sdc \
	TOP_REPORT_LIBS="$(TOP_LIBS)" PLATFORM_DIR=$(TOP_PLATFORM) \
		$(PNR) -threads $(FLOW_THREADS) -exit flow/scripts/top_report.tcl > $(TOP_BUILD)/placed.rpt 2>&1
	grep -E "_um2|_pct|^wns|^tns" $(TOP_BUILD)/placed.rpt
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_NETLIST=$(TOP_BUILD)/placed.v \
		$(PNR) -exit flow/scripts/common_write_netlist.tcl > $(TOP_BUILD)/netlist.log 2>&1

# CLOCK TREE
# The tree, global routing, detailed routing and fill continue from the
# placement in the same work area.
.PHONY: top-cts top-grt top-route top-final top-gds

TOP_CTS_SCRIPTS = $(addprefix flow/scripts/,top_cts_trunk.tcl top_cts.tcl common_clock.tcl common_modes.tcl)

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_SCRIPTS) constraints/garfish_top_shift.sdc
	$(TOP_FLOW) do-cts

# GLOBAL ROUTE
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/scripts/top_route_global.tcl
	$(TOP_FLOW) do-5_1_grt

# DETAILED ROUTE AND FILL
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/scripts/common_route_repair.tcl \
		flow/scripts/top_route_clock.tcl flow/scripts/common_clock.tcl $(ROUTED_REPAIR_TCL) $(CHAN_CORE_LATENCY)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL REPORT
# The routed DEF and netlist are copied beside the placed ones.
top-final: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.png

# The nets that the level's settings name in DEF_PATH_ORDER_NETS have their
# wire paths written in an order that a DEF reader joins; every other net
# is copied as the flow wrote it.
TOP_PATH_ORDER_NETS = $(shell sed -n 's/^export DEF_PATH_ORDER_NETS *= *//p' $(TOP_CONFIG))

$(TOP_BUILD)/final.def: $(TOP_RESULTS)/5_route.odb flow/scripts/common_route_report.tcl scripts/def_path_order.py
	$(TOP_FLOW) do-finish
	python3 scripts/def_path_order.py $(TOP_RESULTS)/6_final.def $@.part $(TOP_PATH_ORDER_NETS)
	mv $@.part $@

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/scripts/common_picture.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) LAYOUT_LEFS="$(TOP_VIEW_LEFS)" LAYOUT_DEF=$< \
	LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/common_picture.tcl \
		> $(TOP_BUILD)/final_picture.log 2>&1

$(TOP_BUILD)/final.v: $(TOP_BUILD)/final.def flow/scripts/common_write_netlist.tcl
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_NETLIST=$@ $(PNR) -exit \
		flow/scripts/common_write_netlist.tcl > $(TOP_BUILD)/final_netlist.log 2>&1

# GDS
# The routed top streamed with the kit's cells, pads and SRAMs and the
# partition's own layout merged in. flow/finish.mk adds the seal ring and
# fill to it.
top-gds: $(TOP_BUILD)/final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_BUILD)/final.def $(CHAN_GDS)
	$(TOP_FLOW) do-gds

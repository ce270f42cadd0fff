# CHIP FINISH
# The streamed top gets the kit's seal ring and our own metal, Activ and
# GatPoly fill, and the kit's density rules are run on the result.
FINISH_BUILD  = build/finish
FINISH_JOBS  ?= $(FLOW_THREADS)
FINISH_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_KLAYOUT   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_DRC       = $(KIT_KLAYOUT)/tech/drc/run_drc.py
DIE_SIZE     := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/garfish_top/config.mk))

.PHONY: density-check density-check-bad

# SEAL RING
# The kit's generator draws the ring for the whole die, outside the bond
# pads.
$(FINISH_BUILD)/sealring.gds: flow/garfish_top/config.mk
	mkdir -p $(@D)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
		-r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(word 1,$(DIE_SIZE)) \
		-rd height=$(word 2,$(DIE_SIZE)) -rd output=$(abspath $@) > $(FINISH_BUILD)/sealring.log 2>&1
	test -s $@

# FILL
$(TOP_BUILD)/final.gds: $(TOP_RESULTS)/6_final.gds scripts/chip_fill.py $(FINISH_BUILD)/sealring.gds
	mkdir -p $(@D)
	$(FINISH_PYTHON) scripts/chip_fill.py $< $(FINISH_BUILD)/sealring.gds $(basename $@).part.gds \
		--jobs $(FINISH_JOBS) > $(FINISH_BUILD)/fill.log 2>&1 || { tail -20 $(FINISH_BUILD)/fill.log; exit 1; }
	mv $(basename $@).part.gds $@
	sed -n '/^die area/,$$p' $(FINISH_BUILD)/fill.log

# DENSITY
# The kit's density deck, on the layout $(1) in the run folder $(2). A run
# that stops before its table of all ten layers counts as failed, whatever
# its exit code.
define run_density
rm -rf $(2) && mkdir -p $(2)
$(FINISH_PYTHON) $(KIT_DRC) --path=$(abspath $(1)) --run_dir=$(abspath $(2)) --density_only \
	--density_thr=$(FINISH_JOBS) --mp=1 > $(2).log 2>&1; echo $$? > $(2).status
sed -n 's/.*) : \(.*Density % = .*\)/\1/p; s/.*\(Violated rules.*\)/\1/p' $(2).log
test "$$(grep -c 'Density % = ' $(2).log)" -eq 10 || { echo "density run did not finish: $(2).log"; exit 1; }
endef

density-check: $(TOP_BUILD)/final.gds
	$(call run_density,$<,$(FINISH_BUILD)/density)
	test "$$(cat $(FINISH_BUILD)/density.status)" -eq 0

# The unfilled layout must fail the same check.
density-check-bad: $(TOP_RESULTS)/6_final.gds
	$(call run_density,$<,$(FINISH_BUILD)/density_bad)
	test "$$(cat $(FINISH_BUILD)/density_bad.status)" -ne 0
	grep -q "Violated rules" $(FINISH_BUILD)/density_bad.log

# HAND-OFF
# Both levels' views, the pad order, the lane reports and the constraints
# written for them, gathered into one folder with a generated manifest, from
# the level folders of the make that runs it: make handoff runs it on
# release 1.3's layouts (flow/power.mk).
HANDOFF       ?= build/handoff
HANDOFF_CHAN_VIEWS = $(CHAN_BUILD)
HANDOFF_TOP_VIEWS  = $(TOP_BUILD)
HANDOFF_LANES      = $(LANES_BUILD)
HANDOFF_LANES_TARGET = lanes
HANDOFF_RC     = min nom max
HANDOFF_RC_min = fast
HANDOFF_RC_nom = typical
HANDOFF_RC_max = slow
TOP_SPEFS      = $(HANDOFF_RC:%=$(HANDOFF_TOP_VIEWS)/spef/garfish_top_%.spef)
CHAN_SPEFS     = $(HANDOFF_RC:%=$(HANDOFF_CHAN_VIEWS)/spef/garfish_chan_%.spef)
LANE_REPORTS   = $(HANDOFF_LANES)/lane_report_slow.txt $(HANDOFF_LANES)/lane_report_fast.txt
PAD_ORDER_DOCS = doc/floorplan.rst doc/integration.rst
PAD_ORDER      = python3 scripts/pad_order.py --lef $(TOP_PLATFORM)/lef/sg13g2_io.lef \
	--lef $(TOP_PLATFORM)/lef/bondpad_70x70.lef

HANDOFF_TOP = $(HANDOFF_TOP_VIEWS)/final.gds $(HANDOFF_TOP_VIEWS)/final.def $(HANDOFF_TOP_VIEWS)/final.v \
	$(TOP_SPEFS) $(HANDOFF_TOP_VIEWS)/pad_order.rst
HANDOFF_CHAN = $(HANDOFF_CHAN_VIEWS)/final.gds $(HANDOFF_CHAN_VIEWS)/garfish_chan.lef \
	$(HANDOFF_CHAN_VIEWS)/garfish_chan_slow.lib $(HANDOFF_CHAN_VIEWS)/garfish_chan_typ.lib \
	$(HANDOFF_CHAN_VIEWS)/garfish_chan_fast.lib $(HANDOFF_CHAN_VIEWS)/final.v $(CHAN_SPEFS)

.PHONY: handoff-views handoff-views-bad pad-order pad-order-bad

# HAND-OFF CONSTRAINTS
# Each mode's constraints as one file without source lines. The partition's
# port delays count from its mean clock arrival, which the flow reads from
# the layout at each corner in a session of its own. The hand-off gets them
# as numbers, so one file for each mode and corner. The top's own figures do
# not depend on the layout, so its files serve every corner.
HANDOFF_SDC     = $(FINISH_BUILD)/sdc
HANDOFF_THREADS ?= 2
HANDOFF_RUN     = $(PNR) -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODE_func  = functional
HANDOFF_MODE_shift = scan shift
CHAN_HANDOFF_SDCS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_SDC)/garfish_chan_$(mode)_$(corner).sdc))
TOP_HANDOFF_SDCS = $(foreach name,func shift flat_func flat_shift,$(HANDOFF_SDC)/garfish_top_$(name).sdc)

# The kit's own timing views at each corner. The kit characterises its banks
# at -55 C only.
HANDOFF_KIT   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SRAMS = $(CHAN_BANK) $(TOP_SRAMS)
HANDOFF_LIBS_slow = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach m,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
HANDOFF_LIBS_typ = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach m,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach m,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

$(CHAN_HANDOFF_SDCS): $(HANDOFF_SDC)/garfish_chan_%.sdc: $(HANDOFF_CHAN_VIEWS)/final.v $(CHAN_SPEFS) $(CHAN_SDC) \
		scripts/handoff_sdc.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_SDC_SOURCE=constraints/garfish_chan_$(firstword $(subst _, ,$*)).sdc HANDOFF_SDC_OUT=$@ \
	HANDOFF_SDC_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_SDC_DESIGN=garfish_chan \
	HANDOFF_SDC_NETLIST=$(HANDOFF_CHAN_VIEWS)/final.v \
	HANDOFF_SDC_SPEF=$(HANDOFF_CHAN_VIEWS)/spef/garfish_chan_$(CHAN_RC_$(lastword $(subst _, ,$*))).spef \
	HANDOFF_SDC_LIBS="$(HANDOFF_LIBS_$(lastword $(subst _, ,$*)))" \
		$(HANDOFF_RUN) scripts/handoff_sdc.tcl > $(@D)/logs/garfish_chan_$*.log 2>&1 \
		|| { tail -5 $(@D)/logs/garfish_chan_$*.log; exit 1; }
	@grep " registers, mean " $(@D)/logs/garfish_chan_$*.log

$(TOP_HANDOFF_SDCS): $(HANDOFF_SDC)/garfish_top_%.sdc: constraints/garfish_top_%.sdc \
		$(wildcard constraints/garfish_top*.sdc) scripts/handoff_sdc.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_SDC_SOURCE=$< HANDOFF_SDC_OUT=$@ HANDOFF_SDC_CORNER= \
		$(HANDOFF_RUN) scripts/handoff_sdc.tcl > $(@D)/logs/garfish_top_$*.log 2>&1 \
		|| { tail -5 $(@D)/logs/garfish_top_$*.log; exit 1; }

# READING THEM BACK
# Each file is read in a session of its own from the hand-off's views and the
# kit's libraries, and must give no message. Every file is read before the
# target fails. The top's files are read at the slow corner, both levels flat
# for the flat ones.
HANDOFF_READS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	garfish_chan/garfish_chan_$(mode)_$(corner).sdc:garfish_chan:$(corner))) \
	garfish_top/garfish_top_func.sdc:garfish_top:slow garfish_top/garfish_top_shift.sdc:garfish_top:slow \
	garfish_top/garfish_top_flat_func.sdc:flat:slow garfish_top/garfish_top_flat_shift.sdc:flat:slow

# $(1) folder laid out as the hand-off, $(2) log folder, $(3) the file in
# the folder, its level and its corner. A message that the tool prints past
# the session's own capture still fails the file, as it stands in the log
# between the lines that open and close the reading.
handoff_read = log=$(2)/$(basename $(notdir $(word 1,$(3)))).log; \
	HANDOFF_READ_FOLDER=$(1) HANDOFF_READ_SDC=$(1)/$(word 1,$(3)) HANDOFF_READ_LEVEL=$(word 2,$(3)) \
	HANDOFF_READ_CORNER=$(word 3,$(3)) HANDOFF_READ_RC=$(CHAN_RC_$(word 3,$(3))) \
	HANDOFF_READ_LIBS="$(HANDOFF_LIBS_$(word 3,$(3)))" \
		$(HANDOFF_RUN) scripts/handoff_sdc_read.tcl > $$log 2>&1; code=$$?; \
	grep "^could not read" $$log | head -5; \
	messages=$$(sed -n '/^constraints /,/^constraints: /p' $$log | grep -c "Warning\|Error\|WARNING\|ERROR"); \
	grep "^result $(notdir $(word 1,$(3))): PASS" $$log && [ $$code -eq 0 ] && [ $$messages -eq 0 ] \
		|| { echo "handoff: FAIL, $(word 1,$(3)) was not read cleanly (code $$code, $$messages messages), see $$log"; \
			status=1; }

# $(1) folder, $(2) log folder, $(3) the files to read, else every one
define read_handoff_sdcs
mkdir -p $(2); status=0; \
$(foreach read,$(or $(3),$(HANDOFF_READS)),$(call handoff_read,$(1),$(2),$(subst :, ,$(read)));) \
exit $$status
endef

# PAD ORDER
# The placed pads of the routed top, in a table that is written only when
# their order agrees with the documents' tables.
pad-order: $(TOP_BUILD)/pad_order.rst

%/pad_order.rst: %/final.def scripts/pad_order.py $(PAD_ORDER_DOCS)
	$(PAD_ORDER) $(addprefix --doc ,$(PAD_ORDER_DOCS)) --def $< --out $@

# Two copies must fail: the routed DEF with the ports of two neighbouring
# lane pads exchanged, and the floorplan notes with the west edge's VDD and
# VSS pads exchanged.
PAD_ORDER_BAD = $(FINISH_BUILD)/pad_order_bad

pad-order-bad: $(TOP_BUILD)/final.def
	rm -rf $(PAD_ORDER_BAD) && mkdir -p $(PAD_ORDER_BAD)
	sed 's/adc0_data\[3\]/SWAPPED/g; s/adc0_data\[4\]/adc0_data[3]/g; s/SWAPPED/adc0_data[4]/g' $< \
		> $(PAD_ORDER_BAD)/final.def
	! cmp -s $< $(PAD_ORDER_BAD)/final.def
	! $(PAD_ORDER) $(addprefix --doc ,$(PAD_ORDER_DOCS)) --def $(PAD_ORDER_BAD)/final.def \
		--out $(PAD_ORDER_BAD)/def.rst > $(PAD_ORDER_BAD)/def.log 2>&1
	grep -q "west slot 17 .*has adc0_data\[4\], .*has adc0_data\[3\]" $(PAD_ORDER_BAD)/def.log
	grep -q "west slot 18 .*has adc0_data\[3\], .*has adc0_data\[4\]" $(PAD_ORDER_BAD)/def.log
	sed 's/^12        VDD /12        VSS /; t; s/^13        VSS /13        VDD /' doc/floorplan.rst \
		> $(PAD_ORDER_BAD)/floorplan.rst
	! cmp -s doc/floorplan.rst $(PAD_ORDER_BAD)/floorplan.rst
	! $(PAD_ORDER) --def $< --doc $(PAD_ORDER_BAD)/floorplan.rst --out $(PAD_ORDER_BAD)/doc.rst \
		> $(PAD_ORDER_BAD)/doc.log 2>&1
	grep -q "west slot 12 .*the layout has VDD, .*has VSS" $(PAD_ORDER_BAD)/doc.log
	cat $(PAD_ORDER_BAD)/def.log $(PAD_ORDER_BAD)/doc.log
	@echo "pad order fails two exchanged pads in the layout and in the document, as it should"

# LANE REPORTS
# A lane that misses its budget fails make lanes, yet its reports go into the
# hand-off as they stand. Only a report without its result line, or without
# a line for each lane, stops the hand-off.
$(LANE_REPORTS) &: $(HANDOFF_CHAN_VIEWS)/final.v $(HANDOFF_TOP_VIEWS)/final.v scripts/lane_report.sh \
		scripts/lane_report.tcl constraints/garfish_top_flat_func.sdc
	$(MAKE) --no-print-directory $(HANDOFF_LANES_TARGET) || echo "lanes: FAIL, the reports go into the hand-off as they stand"

# LANE REPORT CHECK
# Both reports in the folder $(1).
define check_lane_reports
for corner in slow fast; do \
	report=$(1)/lane_report_$$corner.txt; \
	grep -s "^result $$corner: \(PASS\|FAIL\)" $$report \
		|| { echo "handoff: FAIL, $$report is missing or has no result line"; exit 1; }; \
	test "$$(grep -c "^lane [0-3] $$corner: " $$report)" -eq 4 \
		|| { echo "handoff: FAIL, $$report lacks a line for each lane"; exit 1; }; \
done
endef

# VIEWS
# The commands that the manifest names for each level's layout.
HANDOFF_TOP_MAKE   ?= make power-top
HANDOFF_CHAN_MAKE  ?= make power-chan
HANDOFF_LANES_MAKE ?= make power-lanes

# $(1) level, $(2) its build folder, $(3) its name in the manifest
handoff_spefs = $(foreach rc,$(HANDOFF_RC),--item $(1)/$(1)_$(rc).spef $(2)/spef/$(1)_$(rc).spef \
	"$(3) parasitics, $(rc) RC, for the $(HANDOFF_RC_$(rc)) corner" "make $(2)/spef/$(1)_$(rc).spef")

# $(1) level, $(2) file, $(3) its content in the manifest
handoff_sdc_item = --item $(1)/$(2) $(HANDOFF_SDC)/$(2) "$(3)" "make $(HANDOFF_SDC)/$(2)"
TOP_SDC_ITEM_func       = chip constraints, functional mode, every corner
TOP_SDC_ITEM_shift      = chip constraints, scan shift mode, every corner
TOP_SDC_ITEM_flat_func  = functional mode with the partitions' lane crossings, both levels flat
TOP_SDC_ITEM_flat_shift = scan shift mode, both levels flat
CHAN_SDC_ITEM = partition constraints, $(HANDOFF_MODE_$(mode)) mode, \
	$(HANDOFF_RC_$(CHAN_RC_$(corner))) corner, port delays from $(CHAN_RC_$(corner)) RC
TOP_SDC_ITEMS = $(foreach name,func shift flat_func flat_shift,\
	$(call handoff_sdc_item,garfish_top,garfish_top_$(name).sdc,$(TOP_SDC_ITEM_$(name))))
CHAN_SDC_ITEMS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_sdc_item,garfish_chan,garfish_chan_$(mode)_$(corner).sdc,$(CHAN_SDC_ITEM))))

handoff-views: $(HANDOFF_TOP) $(HANDOFF_CHAN) $(LANE_REPORTS) $(CHAN_HANDOFF_SDCS) $(TOP_HANDOFF_SDCS) \
		scripts/handoff_manifest.py scripts/handoff_sdc_read.tcl
	@$(call check_lane_reports,$(HANDOFF_LANES))
	rm -rf $(HANDOFF)
	python3 scripts/handoff_manifest.py $(HANDOFF) \
		--item garfish_top/final.gds $(HANDOFF_TOP_VIEWS)/final.gds \
			"chip layout, partitions merged, with seal ring and fill" "$(HANDOFF_TOP_MAKE)" \
		--item garfish_top/final.def $(HANDOFF_TOP_VIEWS)/final.def "routed chip, partitions as macros" "$(HANDOFF_TOP_MAKE)" \
		--item garfish_top/final.v $(HANDOFF_TOP_VIEWS)/final.v "routed chip netlist, partitions as macros" "$(HANDOFF_TOP_MAKE)" \
		$(call handoff_spefs,garfish_top,$(HANDOFF_TOP_VIEWS),chip) \
		$(TOP_SDC_ITEMS) \
		--item garfish_top/pad_order.rst $(HANDOFF_TOP_VIEWS)/pad_order.rst \
			"pad order from the routed chip, checked against the documents" "make $(HANDOFF_TOP_VIEWS)/pad_order.rst" \
		--item lanes/lane_report_slow.txt $(HANDOFF_LANES)/lane_report_slow.txt \
			"lane skew, slow corner: $$(sed -n 's/^result slow: //p' $(HANDOFF_LANES)/lane_report_slow.txt)" "$(HANDOFF_LANES_MAKE)" \
		--item lanes/lane_report_fast.txt $(HANDOFF_LANES)/lane_report_fast.txt \
			"lane skew, fast corner: $$(sed -n 's/^result fast: //p' $(HANDOFF_LANES)/lane_report_fast.txt)" "$(HANDOFF_LANES_MAKE)" \
		--item garfish_chan/final.gds $(HANDOFF_CHAN_VIEWS)/final.gds "partition layout" "$(HANDOFF_CHAN_MAKE)" \
		--item garfish_chan/garfish_chan.lef $(HANDOFF_CHAN_VIEWS)/garfish_chan.lef "partition abstract" "$(HANDOFF_CHAN_MAKE)" \
		--item garfish_chan/garfish_chan_slow.lib $(HANDOFF_CHAN_VIEWS)/garfish_chan_slow.lib \
			"partition timing, slow corner, from its extracted wires" "$(HANDOFF_CHAN_MAKE)" \
		--item garfish_chan/garfish_chan_typ.lib $(HANDOFF_CHAN_VIEWS)/garfish_chan_typ.lib \
			"partition timing, typical corner, from its extracted wires" "$(HANDOFF_CHAN_MAKE)" \
		--item garfish_chan/garfish_chan_fast.lib $(HANDOFF_CHAN_VIEWS)/garfish_chan_fast.lib \
			"partition timing, fast corner, from its extracted wires" "$(HANDOFF_CHAN_MAKE)" \
		--item garfish_chan/final.v $(HANDOFF_CHAN_VIEWS)/final.v "routed partition netlist" "$(HANDOFF_CHAN_MAKE)" \
		$(call handoff_spefs,garfish_chan,$(HANDOFF_CHAN_VIEWS),partition) \
		$(CHAN_SDC_ITEMS)
	sed -n 's/^result/lanes: result/p' $(LANE_REPORTS)
	@( $(call read_handoff_sdcs,$(HANDOFF),$(FINISH_BUILD)/handoff_read) ) \
		|| { rm -f $(HANDOFF)/MANIFEST.rst; echo "handoff: FAIL, the manifest is removed"; exit 1; }

# The lane check must fail on a slow report without its result line, the
# manifest on a listed file that is missing, and the reading of the
# constraints on two copies of the partition's functional file at the slow
# corner: one with a port misspelled, one that calls the mean arrival
# procedure again.
HANDOFF_BAD = $(FINISH_BUILD)/handoff_bad
HANDOFF_BAD_SDC = $(HANDOFF_SDC)/garfish_chan_func_slow.sdc
HANDOFF_BAD_VIEWS = $(HANDOFF_BAD)/sdc_views
HANDOFF_BAD_READS = garfish_chan/misspelled.sdc:garfish_chan:slow garfish_chan/procedure.sdc:garfish_chan:slow

handoff-views-bad: $(LANE_REPORTS) $(HANDOFF_BAD_SDC) $(HANDOFF_CHAN_VIEWS)/final.v $(HANDOFF_CHAN_VIEWS)/spef/garfish_chan_max.spef
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/lanes
	sed '/^result slow: /d' $(HANDOFF_LANES)/lane_report_slow.txt > $(HANDOFF_BAD)/lanes/lane_report_slow.txt
	cp $(HANDOFF_LANES)/lane_report_fast.txt $(HANDOFF_BAD)/lanes/
	! ( $(call check_lane_reports,$(HANDOFF_BAD)/lanes) ) > $(HANDOFF_BAD)/lanes.log 2>&1
	grep "lane_report_slow.txt is missing or has no result line" $(HANDOFF_BAD)/lanes.log
	! python3 scripts/handoff_manifest.py $(HANDOFF_BAD)/views \
		--item lanes/lane_report_fast.txt $(HANDOFF_LANES)/lane_report_fast.txt "lane skew, fast corner" "make lanes" \
		--item garfish_top/garfish_top_max.spef $(HANDOFF_BAD)/missing.spef "chip parasitics, max RC" "none" \
		> $(HANDOFF_BAD)/manifest.log 2>&1
	grep "garfish_top_max.spef: no $(HANDOFF_BAD)/missing.spef" $(HANDOFF_BAD)/manifest.log
	test ! -e $(HANDOFF_BAD)/views/MANIFEST.rst
	mkdir -p $(HANDOFF_BAD_VIEWS)/garfish_chan
	ln -s $(abspath $(HANDOFF_CHAN_VIEWS)/final.v $(HANDOFF_CHAN_VIEWS)/spef/garfish_chan_max.spef) $(HANDOFF_BAD_VIEWS)/garfish_chan/
	sed 's/rep_data\[\*\]/rep_dta[*]/' $(HANDOFF_BAD_SDC) > $(HANDOFF_BAD_VIEWS)/garfish_chan/misspelled.sdc
	! cmp -s $(HANDOFF_BAD_SDC) $(HANDOFF_BAD_VIEWS)/garfish_chan/misspelled.sdc
	sed 's/^set core_inputs /set core_outside [at_mean_arrival core_clk]\n&/' $(HANDOFF_BAD_SDC) \
		> $(HANDOFF_BAD_VIEWS)/garfish_chan/procedure.sdc
	grep -q "^set core_outside \[at_mean_arrival core_clk\]" $(HANDOFF_BAD_VIEWS)/garfish_chan/procedure.sdc
	! ( $(call read_handoff_sdcs,$(HANDOFF_BAD_VIEWS),$(HANDOFF_BAD)/read,$(HANDOFF_BAD_READS)) )
	grep "^could not read: constraints: .*rep_dta" $(HANDOFF_BAD)/read/misspelled.log
	grep "^result misspelled.sdc: FAIL" $(HANDOFF_BAD)/read/misspelled.log
	grep "^could not read: constraints: .*at_mean_arrival" $(HANDOFF_BAD)/read/procedure.log
	grep "^result procedure.sdc: FAIL" $(HANDOFF_BAD)/read/procedure.log
	@echo "the hand-off fails a lane report without its result, a missing view and two broken constraints files, as it should"

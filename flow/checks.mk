include tools/flow.mk

# FLAT TIMING AND CORE CLOCK CHECKS
CHECKS_BUILD ?= build/checks
FLAT_THREADS ?= 2
FLAT_RUN = $(PNR) -no_init -threads $(FLAT_THREADS) -exit
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast

# LEVEL VIEWS
# A level is read as its routed netlist with its extraction at the matching
# RC corner once it is routed, and as its placed DEF before. The % in a SPEF
# name stands for min or max. Where a netlist or a SPEF is left empty, it is
# written from the DEF, with the wires estimated from the placement.
FLAT_CHAN_SPEF    ?= $(if $(wildcard $(CHAN_RESULTS)/6_final.spef),$(CHAN_SPEF_DIR)/garfish_chan_%.spef)
FLAT_CHAN_DEF     ?= $(if $(FLAT_CHAN_SPEF),$(CHAN_BUILD)/final.def,$(CHAN_BUILD)/placed.def)
FLAT_CHAN_NETLIST ?= $(if $(FLAT_CHAN_SPEF),$(CHAN_BUILD)/final.v)
FLAT_TOP_SPEF     ?= $(if $(wildcard $(TOP_RESULTS)/6_final.spef),$(TOP_SPEF_DIR)/garfish_top_%.spef)
FLAT_TOP_DEF      ?= $(if $(FLAT_TOP_SPEF),$(TOP_BUILD)/final.def,$(TOP_BUILD)/placed.def)
FLAT_TOP_NETLIST  ?= $(if $(FLAT_TOP_SPEF),$(TOP_BUILD)/final.v)
FLAT_VIEWS        ?= $(CHECKS_BUILD)/views

# KIT VIEWS
# The banks' Liberty is the partition flow's patched copy.
FLAT_KIT_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef
FLAT_SRAM_LEFS = $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(m).lef) $(TOP_PLATFORM)/lef/$(CHAN_BANK).lef
FLAT_PAD_LEFS = $(TOP_PLATFORM)/lef/sg13g2_io.lef $(TOP_PLATFORM)/lef/bondpad_70x70.lef
FLAT_LEFS      ?= $(FLAT_KIT_LEFS) $(FLAT_PAD_LEFS) $(FLAT_SRAM_LEFS)
FLAT_CHAN_LEFS ?= $(FLAT_KIT_LEFS) $(TOP_PLATFORM)/lef/$(CHAN_BANK).lef
FLAT_TOP_LEFS  ?= $(FLAT_KIT_LEFS) $(FLAT_PAD_LEFS) $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(m).lef) $(CHAN_LEF)
FLAT_SLOW_LIBS ?= $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(TOP_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
	$(CHAN_LIBS)/$(CHAN_BANK)_slow_1p08V_125C.lib
# The kit characterises its banks at -55 C only.
FLAT_FAST_LIBS ?= $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(TOP_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
	$(CHAN_LIBS)/$(CHAN_BANK)_fast_1p32V_m55C.lib
FLAT_RC ?= $(TOP_PLATFORM)/setRC.tcl

FLAT_ENV = FLAT_CHAN_DEF=$(FLAT_CHAN_DEF) FLAT_CHAN_NETLIST=$(FLAT_CHAN_NETLIST) \
	FLAT_CHAN_SPEF=$(FLAT_CHAN_SPEF) FLAT_TOP_DEF=$(FLAT_TOP_DEF) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_VIEWS=$(FLAT_VIEWS) \
	FLAT_LEFS="$(FLAT_LEFS)" FLAT_CHAN_LEFS="$(FLAT_CHAN_LEFS)" FLAT_TOP_LEFS="$(FLAT_TOP_LEFS)" \
	FLAT_SLOW_LIBS="$(FLAT_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLAT_FAST_LIBS)" FLAT_RC=$(FLAT_RC)

.PHONY: flat-views flat-timing flat-timing-bad clock-budget clock-budget-bad

# VIEWS
# One session for each level, mode and corner. A level that brings its
# netlist and SPEF skips at once.
FLAT_SPEF_FILES = $(filter $(CHAN_SPEF_DIR)/% $(TOP_SPEF_DIR)/%,\
	$(foreach rc,min max,$(subst %,$(rc),$(FLAT_CHAN_SPEF) $(FLAT_TOP_SPEF))))

flat-views: $(FLAT_SPEF_FILES) $(if $(FLAT_CHAN_SPEF),$(CHAN_BUILD)/final.v) $(if $(FLAT_TOP_SPEF),$(TOP_BUILD)/final.v)
	@mkdir -p $(FLAT_VIEWS)/logs
	@echo "garfish_chan from $(or $(FLAT_CHAN_NETLIST),$(FLAT_CHAN_DEF)) and $(or $(FLAT_CHAN_SPEF),estimated wires)"
	@echo "garfish_top from $(or $(FLAT_TOP_NETLIST),$(FLAT_TOP_DEF)) and $(or $(FLAT_TOP_SPEF),estimated wires)"
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do for level in garfish_chan garfish_top; do \
		log=$(FLAT_VIEWS)/logs/$${level}_$${mode}_$$corner.log; \
		$(FLAT_ENV) FLAT_LEVEL=$$level FLAT_MODE=$$mode FLAT_CORNER=$$corner \
			FLAT_VIEW_SDC=constraints/$${level}_$$mode.sdc $(FLAT_RUN) scripts/flat_views.tcl > $$log 2>&1 \
			|| { tail -3 $$log; echo "could not write the $$mode $$corner views of $$level, see $$log"; exit 1; }; \
	done; done; done

# FLAT TIMING
# Every mode at every corner, each in a session of its own, since corners
# loaded together mix their clock latencies. All runs go ahead before the
# target fails, and a run without its result line fails.
flat-timing: flat-views
	@mkdir -p $(CHECKS_BUILD)/logs
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		report=$(CHECKS_BUILD)/flat_timing_$${mode}_$$corner.txt; log=$(CHECKS_BUILD)/logs/flat_timing_$${mode}_$$corner.log; \
		rm -f $$report; \
		$(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/garfish_top_flat_$$mode.sdc \
			FLAT_REPORT=$$report $(FLAT_RUN) scripts/flat_timing.tcl > $$log 2>&1; code=$$?; \
		grep -q "^result $$mode $$corner: " $$report 2>/dev/null \
			|| echo "result $$mode $$corner: FAIL (the run stopped with code $$code, see $$log)" >> $$report; \
		grep "^result\|^could not time" $$report; \
		grep -q "^result $$mode $$corner: PASS" $$report && [ $$code -eq 0 ] || status=1; \
	done; done; exit $$status

# CORE CLOCK BUDGET
# Functional mode at every corner.
clock-budget: flat-views
	@mkdir -p $(CHECKS_BUILD)/logs
	@status=0; for corner in $(FLAT_CORNERS); do \
		report=$(CHECKS_BUILD)/clock_budget_$$corner.txt; log=$(CHECKS_BUILD)/logs/clock_budget_$$corner.log; \
		rm -f $$report; \
		$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=$$corner FLAT_SDC=constraints/garfish_top_flat_func.sdc \
			FLAT_REPORT=$$report $(FLAT_RUN) scripts/clock_budget.tcl > $$log 2>&1; code=$$?; \
		grep -q "^result $$corner: " $$report 2>/dev/null \
			|| echo "result $$corner: FAIL (the run stopped with code $$code, see $$log)" >> $$report; \
		grep "^insertion\|^skew\|^top stages\|^result\|^could not time" $$report; \
		grep -q "^result $$corner: PASS" $$report && [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# BROKEN CLOCK WIRE
# Both checks must fail on a copy of the partition's SPEF in which the clock
# wire of its first bank has ten million times its resistance, as behind an
# open via, and must name that bank. They run at the slow corner in
# functional mode alone, with the top as it stands.
FLAT_BAD = $(CHECKS_BUILD)/bad
FLAT_BREAK_FACTOR ?= 1e7
FLAT_BAD_NETLIST = $(or $(FLAT_CHAN_NETLIST),$(FLAT_VIEWS)/garfish_chan.v)
FLAT_BAD_CHECK = $(MAKE) --no-print-directory FLAT_MODES=func FLAT_CORNERS=slow \
	FLAT_CHAN_NETLIST=$(FLAT_BAD_NETLIST) FLAT_CHAN_SPEF=$(FLAT_BAD)/garfish_chan.spef

$(FLAT_BAD)/garfish_chan.spef: flat-views
	@mkdir -p $(FLAT_BAD)
	@$(FLAT_ENV) FLAT_BREAK_NETLIST=$(FLAT_BAD_NETLIST) \
		FLAT_BREAK_SPEF=$(or $(subst %,max,$(FLAT_CHAN_SPEF)),$(FLAT_VIEWS)/garfish_chan_func_slow.spef) \
		FLAT_BREAK_OUT=$@ FLAT_BREAK_SINKS=$(FLAT_BAD)/sinks.txt FLAT_BREAK_FACTOR=$(FLAT_BREAK_FACTOR) \
		$(FLAT_RUN) scripts/flat_break.tcl > $(FLAT_BAD)/break.log 2>&1 || { tail -3 $(FLAT_BAD)/break.log; exit 1; }
	@tail -1 $(FLAT_BAD)/break.log

flat-timing-bad: $(FLAT_BAD)/garfish_chan.spef
	@if $(FLAT_BAD_CHECK) CHECKS_BUILD=$(FLAT_BAD)/timing FLAT_VIEWS=$(FLAT_BAD)/timing/views flat-timing; then \
		echo "flat timing passed with a broken clock wire"; exit 1; fi
	@report=$(FLAT_BAD)/timing/flat_timing_func_slow.txt; \
	start=$$(sed -n '/^Worst setup/{n;p;q}' $$report | awk '{print $$4}'); \
	end=$$(sed -n '/^Worst hold/{n;p;q}' $$report | awk '{print $$6}'); \
	[ -n "$$start" ] && [ -n "$$end" ] || { echo "flat timing failed without a failing path"; exit 1; }; \
	sed 's#/[^/]*$$##' $(FLAT_BAD)/sinks.txt > $(FLAT_BAD)/sink_instances.txt; \
	for pin in $$start $$end; do \
		echo "$$pin" | sed 's#^u_chan[0-3]/##; s#/[^/]*$$##' | grep -qxFf $(FLAT_BAD)/sink_instances.txt \
			|| { echo "flat timing failed, but its worst path at $$pin misses the broken wire's sinks"; exit 1; }; \
	done; \
	echo "flat timing fails at the sinks of the broken clock wire, as it should"

clock-budget-bad: $(FLAT_BAD)/garfish_chan.spef
	@if $(FLAT_BAD_CHECK) CHECKS_BUILD=$(FLAT_BAD)/budget FLAT_VIEWS=$(FLAT_BAD)/budget/views clock-budget; then \
		echo "clock budget passed with a broken clock wire"; exit 1; fi
	@latest=$$(sed -n 's/^latest sink: \([^ ]*\) .*/\1/p' $(FLAT_BAD)/budget/clock_budget_slow.txt); \
	echo "$$latest" | sed 's#^u_chan[0-3]/##' | grep -qxFf $(FLAT_BAD)/sinks.txt \
		|| { echo "clock budget failed, but its latest sink $$latest is not on the broken wire"; exit 1; }; \
	echo "clock budget fails with $$latest latest, as it should"

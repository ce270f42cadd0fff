# REGISTER WRITES WITH THE CORE IN RESET
# tb/reset_write_tb.sv must pass on release 1.3's sources with the write
# refusal and on release 1.4's routed top, and fail on release 1.3's sources
# and on its top synthesized whole, where the ring side takes TIMEOUT and
# REP_DATA_LO writes that the core takes or loses by the parity of their
# count.
RESET_WRITE_BUILD  := build/reset_write
RESET_WRITE_SRC    := $(RELEASE_SRC)
RESET_WRITE_DESIGN := designs/garfish_top_power.json
RESET_WRITE_BENCH  := tb/reset_write_tb.sv
RESET_WRITE_TOP    := reset_write_tb

.PHONY: reset-write-check reset-write-check-base reset-write-gates reset-write-gates-base

# FILE LISTS
# $(1) list, $(2) folder of the sources that replaces release 1.3's in the
# design file
reset_write_rtl_list = mkdir -p $(dir $(1)) && \
	python3 -c 'import json, sys; print("\n".join(name.replace(sys.argv[2], sys.argv[3], 1) \
		for name in json.load(open(sys.argv[1]))["files"]))' $(RESET_WRITE_DESIGN) $(POWER_SRC)/ $(2)/ > $(1) && \
	ls tb/models/*.v >> $(1) && printf '%s\n' $(KIT_MODELS) $(RESET_WRITE_BENCH) >> $(1) && \
	xargs -a $(1) ls > /dev/null

# The netlists are copied once, so that a flow run cannot change them under
# the simulation. $(1) folder, $(2) top netlist, $(3) partition netlist
RESET_WRITE_IO_MODEL := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v views/bondpad_70x70.v

reset_write_netlist_list = test -f $(2) && test -f $(3) || { echo "missing netlist $(2) or $(3)"; exit 1; }; \
	rm -rf $(1) && mkdir -p $(1) && cp $(2) $(1)/top.v && cp $(3) $(1)/partition.v && \
	printf '%s\n' $(KIT_MODELS) $(RESET_WRITE_IO_MODEL) $(1)/partition.v $(1)/top.v $(RESET_WRITE_BENCH) > $(1)/files.f

# VERDICTS
# A passing run exits 0 and ends on BENCH PASS. A run that must fail has to
# reach the end of the bench and fail there on the writes made in reset,
# and on none of the set-up or of the writes made with the core running.
reset_write_pass = grep -v -e warning -e '^[[:space:]]*$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && \
	! grep -q -e '^ERROR' -e 'BENCH FAIL' $(1)

RESET_WRITE_FAULTS := TIMEOUT+x1+in+reset: TIMEOUT+x2+in+reset: TIMEOUT+x3+in+reset: REP_DATA_LO+x1+in+reset: \
	REP_DATA_LO+x2+in+reset: REP_DATA_LO+x3+in+reset: REP_DATA_LO+written+.*taken+with+the+core+still+in+reset \
	TIMEOUT+written+.*taken+with+the+core+still+in+reset
RESET_WRITE_CLEAN  := replica+preload: with+the+core+running:

reset_write_base = grep -q '^BENCH FAIL: ' $(1) || { echo "$(1): the bench did not reach its end"; exit 1; }; \
	for fault in $(RESET_WRITE_FAULTS); do \
		grep -q "^ERROR at [0-9.]* ns: $${fault//+/ }" $(1) || { echo "$(1): no error in $${fault//+/ }"; exit 1; }; \
	done; \
	for clean in $(RESET_WRITE_CLEAN); do \
		! grep "^ERROR at [0-9.]* ns: .*$${clean//+/ }" $(1) || { echo "$(1): the errors above are not the ones looked for"; exit 1; }; \
	done; \
	grep -c '^ERROR' $(1) | sed 's/$$/ errors, all on writes made in reset/'

# RUNS ON THE SOURCES
reset-write-check: $(RESET_WRITE_SRC)/patched
	@$(call reset_write_rtl_list,$(RESET_WRITE_BUILD)/rtl/files.f,$(RESET_WRITE_SRC))
	@$(call sim_bench_rtl,$(RESET_WRITE_BUILD)/rtl/files.f,$(RESET_WRITE_TOP),$(RESET_WRITE_BUILD)/rtl/run.log) && \
		$(call reset_write_pass,$(RESET_WRITE_BUILD)/rtl/run.log) || \
		{ echo "reset-write-check: FAIL on $(RESET_WRITE_SRC), see $(RESET_WRITE_BUILD)/rtl/run.log"; exit 1; }
	@echo "reset-write-check: PASS on $(RESET_WRITE_SRC)"

reset-write-check-base: power-source
	@$(call reset_write_rtl_list,$(RESET_WRITE_BUILD)/base/files.f,$(POWER_SRC))
	@if $(call sim_bench_rtl,$(RESET_WRITE_BUILD)/base/files.f,$(RESET_WRITE_TOP),$(RESET_WRITE_BUILD)/base/run.log); then \
		echo "reset-write-check-base: FAIL, the bench passed on $(POWER_SRC)"; exit 1; fi
	@$(call reset_write_base,$(RESET_WRITE_BUILD)/base/run.log)
	@echo "reset-write-check-base: PASS, the bench fails on $(POWER_SRC) as it should"

# NETLIST WITHOUT THE WRITE REFUSAL
# Release 1.3's top synthesized whole with the spare partition's views, as
# for the ECO's reference netlist. The views are only looked for, so that no
# layout is started from here, and their checksums are rewritten only when
# they change, so that a new partition layout redoes the netlist.
RESET_WRITE_CHAN_LEF   ?= $(SPARE_CHAN)/garfish_chan.lef
RESET_WRITE_CHAN_LIB   ?= $(SPARE_CHAN)/garfish_chan_slow.lib
RESET_WRITE_VIEWS      := $(RESET_WRITE_BUILD)/base_top/views.md5
RESET_WRITE_BASE_SYNTH := $(RESET_WRITE_BUILD)/base_top/synth.v

.PHONY: reset-write-views
reset-write-views: ;

$(RESET_WRITE_VIEWS): reset-write-views
	@test -f $(RESET_WRITE_CHAN_LEF) && test -f $(RESET_WRITE_CHAN_LIB) || \
		{ echo "missing partition view $(RESET_WRITE_CHAN_LEF) or $(RESET_WRITE_CHAN_LIB)"; exit 1; }
	@mkdir -p $(@D) && md5sum $(abspath $(RESET_WRITE_CHAN_LEF) $(RESET_WRITE_CHAN_LIB)) > $@.new && \
		if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESET_WRITE_BASE_SYNTH): $(POWER_SRC)/patched $(TOP_SDC) $(SYNTH_SCRIPT) $(RESET_WRITE_VIEWS)
	$(SYNTH) $(SYNTH_SCRIPT) top=garfish_top sdc=constraints/garfish_top_func.sdc \
		netlist=$@ reports=$(@D)/synth_reports threads=$(FLOW_THREADS) \
		$(addprefix lib=,$(filter-out $(CHAN_SLOW_LIB),$(TOP_LIBS)) $(RESET_WRITE_CHAN_LIB)) \
		$(addprefix lef=,$(filter-out $(CHAN_LEF),$(TOP_LEFS)) $(RESET_WRITE_CHAN_LEF)) $(POWER_TOP_RTL) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# RUNS ON NETLISTS
# The pair that must pass is release 1.4's routed top, which holds the write
# refusal, with the spare partition. The pair that must fail is release
# 1.3's top synthesized above with the same partition.
RESET_WRITE_TOP_NETLIST       ?= $(SPARE_TOP)/final.v
RESET_WRITE_CHAN_NETLIST      ?= $(SPARE_CHAN)/final.v
RESET_WRITE_BASE_TOP_NETLIST  ?= $(RESET_WRITE_BASE_SYNTH)
RESET_WRITE_BASE_CHAN_NETLIST ?= $(SPARE_CHAN)/final.v

reset-write-gates:
	@test -n "$(RESET_WRITE_TOP_NETLIST)" && test -n "$(RESET_WRITE_CHAN_NETLIST)" || \
		{ echo "reset-write-gates: FAIL, set RESET_WRITE_TOP_NETLIST and RESET_WRITE_CHAN_NETLIST"; exit 1; }
	@$(call reset_write_netlist_list,$(RESET_WRITE_BUILD)/gates,$(RESET_WRITE_TOP_NETLIST),$(RESET_WRITE_CHAN_NETLIST))
	@$(call sim_bench_netlist,$(RESET_WRITE_BUILD)/gates/files.f,$(RESET_WRITE_TOP),$(RESET_WRITE_BUILD)/gates/run.log) && \
		$(call reset_write_pass,$(RESET_WRITE_BUILD)/gates/run.log) || \
		{ echo "reset-write-gates: FAIL on $(RESET_WRITE_TOP_NETLIST), see $(RESET_WRITE_BUILD)/gates/run.log"; exit 1; }
	@echo "reset-write-gates: PASS on $(RESET_WRITE_TOP_NETLIST) and $(RESET_WRITE_CHAN_NETLIST)"

reset-write-gates-base: $(RESET_WRITE_BASE_TOP_NETLIST)
	@$(call reset_write_netlist_list,$(RESET_WRITE_BUILD)/gates_base,$(RESET_WRITE_BASE_TOP_NETLIST),$(RESET_WRITE_BASE_CHAN_NETLIST))
	@if $(call sim_bench_netlist,$(RESET_WRITE_BUILD)/gates_base/files.f,$(RESET_WRITE_TOP),$(RESET_WRITE_BUILD)/gates_base/run.log); then \
		echo "reset-write-gates-base: FAIL, the bench passed on $(RESET_WRITE_BASE_TOP_NETLIST)"; exit 1; fi
	@$(call reset_write_base,$(RESET_WRITE_BUILD)/gates_base/run.log)
	@echo "reset-write-gates-base: PASS, the bench fails on $(RESET_WRITE_BASE_TOP_NETLIST) as it should"

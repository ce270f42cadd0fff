# TRIGGER AND LANE ENABLE CROSSINGS
# tb/trigger_lane_tb.sv must pass on release 1.4's sources and routed top,
# and fail on the sources before the crossings were mended (release 1.3's
# with the write refusal), where a trigger held high through a chip reset
# is counted as ignored and a late lane enable bit lets a pulse start with
# a mixed set of lanes.
TRIGGER_LANE_BUILD  := build/trigger_lane
TRIGGER_LANE_DESIGN := designs/garfish_top_release.json
TRIGGER_LANE_BENCH  := tb/trigger_lane_tb.sv
TRIGGER_LANE_TOP    := trigger_lane_tb

.PHONY: trigger-lane-check trigger-lane-check-base trigger-lane-gates trigger-lane-gates-base

# FILE LISTS
# $(1) list, $(2) folder of the sources that replaces release 1.4's in the
# design file
trigger_lane_rtl_list = mkdir -p $(dir $(1)) && \
	python3 -c 'import json, sys; print("\n".join(name.replace(sys.argv[2], sys.argv[3], 1) \
		for name in json.load(open(sys.argv[1]))["files"]))' $(TRIGGER_LANE_DESIGN) $(RELEASE_SRC)/ $(2)/ > $(1) && \
	ls tb/models/*.v >> $(1) && printf '%s\n' $(KIT_MODELS) $(TRIGGER_LANE_BENCH) >> $(1) && \
	xargs -a $(1) ls > /dev/null

# The netlists are copied once, so that a flow run cannot change them under
# the simulation. The define points the bench at the netlist's names for the
# lane enable synchroniser. $(1) folder, $(2) top netlist, $(3) partition
# netlist
TRIGGER_LANE_IO_MODEL := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v views/bondpad_70x70.v

trigger_lane_netlist_list = test -f $(2) && test -f $(3) || { echo "missing netlist $(2) or $(3)"; exit 1; }; \
	rm -rf $(1) && mkdir -p $(1) && cp $(2) $(1)/top.v && cp $(3) $(1)/partition.v && \
	printf '%s\n' +define+TRIGGER_LANE_GATES $(KIT_MODELS) $(TRIGGER_LANE_IO_MODEL) $(1)/partition.v $(1)/top.v \
		$(TRIGGER_LANE_BENCH) > $(1)/files.f

# VERDICTS
# A passing run must also have reached the lane enable synchroniser, so
# that its late-bit cases ran. A run that must fail has to reach the end of the bench, fail in both the
# reset cases and the lane enable sweep, and nowhere else.
trigger_lane_pass = grep -v -e warning -e '^[[:space:]]*$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && \
	! grep -q -e '^ERROR' -e 'BENCH FAIL' $(1) && \
	{ grep -q '^NOTE lane enable synchroniser reached' $(1) || { echo "$(1): the late-bit cases did not run"; false; }; }

TRIGGER_LANE_FAULTS := trigger+held+high+through+rst_n,+.*:+EVENT_COUNT+after+the+trigger+fell+is+1+ \
	lane+enables+0x3+to+0xc,+.*:+\(pulse+taken+with+lanes+0x[^3c]\|trigger+not+accepted\)
TRIGGER_LANE_CASES  := trigger+held+high+through+ trigger+rising+[0-9]*+core+cycles+after+rst_n: \
	lane+enables+0x3+to+0xc,+bit+[0-3]+late,+trigger+taken+at+edge+-*[0-9]*:
TRIGGER_LANE_CLEAN  := set-up:
trigger_lane_error  = "^ERROR at [0-9.]* ns: $(subst +, ,$(1))"

trigger_lane_base = grep -q '^BENCH FAIL: ' $(1) || { echo "$(1): the bench did not reach its end"; exit 1; }; \
	$(foreach fault,$(TRIGGER_LANE_FAULTS),grep -q $(call trigger_lane_error,$(fault)) $(1) || \
		{ echo "$(1): no error in $(subst +, ,$(fault))"; exit 1; };) \
	! grep $(call trigger_lane_error,.*$(TRIGGER_LANE_CLEAN)) $(1) || \
		{ echo "$(1): the errors above are in the set-up"; exit 1; }; \
	! grep '^ERROR at ' $(1) | grep -v $(foreach case,$(TRIGGER_LANE_CASES),-e $(call trigger_lane_error,$(case))) || \
		{ echo "$(1): the errors above are in neither fault's cases"; exit 1; }; \
	grep '^ERROR at ' $(1) | sed 's/^ERROR at [0-9.]* ns: //; s/,.*//' | sort | uniq -c | \
		sed 's/^ *\([0-9]*\) /\1 errors in /'; \
	grep -c '^ERROR at ' $(1) | sed 's/$$/ errors, all in the two faults/'

# RUNS ON THE SOURCES
trigger-lane-check: $(RELEASE_SRC)/patched
	@$(call trigger_lane_rtl_list,$(TRIGGER_LANE_BUILD)/rtl/files.f,$(RELEASE_SRC))
	@$(call sim_bench_rtl,$(TRIGGER_LANE_BUILD)/rtl/files.f,$(TRIGGER_LANE_TOP),$(TRIGGER_LANE_BUILD)/rtl/run.log) && \
		$(call trigger_lane_pass,$(TRIGGER_LANE_BUILD)/rtl/run.log) || \
		{ echo "trigger-lane-check: FAIL on $(RELEASE_SRC), see $(TRIGGER_LANE_BUILD)/rtl/run.log"; exit 1; }
	@echo "trigger-lane-check: PASS on $(RELEASE_SRC)"

trigger-lane-check-base: $(WRITES_SRC)/patched
	@$(call trigger_lane_rtl_list,$(TRIGGER_LANE_BUILD)/base/files.f,$(WRITES_SRC))
	@if $(call sim_bench_rtl,$(TRIGGER_LANE_BUILD)/base/files.f,$(TRIGGER_LANE_TOP),$(TRIGGER_LANE_BUILD)/base/run.log); then \
		echo "trigger-lane-check-base: FAIL, the bench passed on $(WRITES_SRC)"; exit 1; fi
	@$(call trigger_lane_base,$(TRIGGER_LANE_BUILD)/base/run.log)
	@echo "trigger-lane-check-base: PASS, the bench fails on $(WRITES_SRC) as it should"

# NETLIST BEFORE THE MEND
# The top's sources before the mend synthesized whole with the partition's
# views, as for the ECO's reference netlist. The views are only looked for,
# so that no layout is started from here, and their checksums are rewritten
# only when they change, so that a new partition layout redoes the netlist.
TRIGGER_LANE_CHAN_LEF   ?= $(SPARE_CHAN)/garfish_chan.lef
TRIGGER_LANE_CHAN_LIB   ?= $(SPARE_CHAN)/garfish_chan_slow.lib
TRIGGER_LANE_VIEWS      := $(TRIGGER_LANE_BUILD)/base_top/views.md5
TRIGGER_LANE_BASE_SYNTH := $(TRIGGER_LANE_BUILD)/base_top/synth.v

.PHONY: trigger-lane-views
trigger-lane-views: ;

$(TRIGGER_LANE_VIEWS): trigger-lane-views
	@test -f $(TRIGGER_LANE_CHAN_LEF) && test -f $(TRIGGER_LANE_CHAN_LIB) || \
		{ echo "missing partition view $(TRIGGER_LANE_CHAN_LEF) or $(TRIGGER_LANE_CHAN_LIB)"; exit 1; }
	@mkdir -p $(@D) && md5sum $(abspath $(TRIGGER_LANE_CHAN_LEF) $(TRIGGER_LANE_CHAN_LIB)) > $@.new && \
		if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TRIGGER_LANE_BASE_SYNTH): $(WRITES_SRC)/patched $(TOP_SDC) $(SYNTH_SCRIPT) $(TRIGGER_LANE_VIEWS)
	$(SYNTH) $(SYNTH_SCRIPT) top=garfish_top sdc=constraints/garfish_top_func.sdc \
		netlist=$@ reports=$(@D)/synth_reports threads=$(FLOW_THREADS) \
		$(addprefix lib=,$(filter-out $(CHAN_SLOW_LIB),$(TOP_LIBS)) $(TRIGGER_LANE_CHAN_LIB)) \
		$(addprefix lef=,$(filter-out $(CHAN_LEF),$(TOP_LEFS)) $(TRIGGER_LANE_CHAN_LEF)) $(WRITES_TOP_RTL) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# RUNS ON NETLISTS
# The pair that must pass is release 1.4's routed top with its partition,
# and the pair that must fail is the synthesized top before the mend with
# the same partition.
TRIGGER_LANE_TOP_NETLIST       ?= $(SPARE_TOP)/final.v
TRIGGER_LANE_CHAN_NETLIST      ?= $(SPARE_CHAN)/final.v
TRIGGER_LANE_BASE_TOP_NETLIST  ?= $(TRIGGER_LANE_BASE_SYNTH)
TRIGGER_LANE_BASE_CHAN_NETLIST ?= $(SPARE_CHAN)/final.v

trigger-lane-gates:
	@$(call trigger_lane_netlist_list,$(TRIGGER_LANE_BUILD)/gates,$(TRIGGER_LANE_TOP_NETLIST),$(TRIGGER_LANE_CHAN_NETLIST))
	@$(call sim_bench_netlist,$(TRIGGER_LANE_BUILD)/gates/files.f,$(TRIGGER_LANE_TOP),$(TRIGGER_LANE_BUILD)/gates/run.log) && \
		$(call trigger_lane_pass,$(TRIGGER_LANE_BUILD)/gates/run.log) || \
		{ echo "trigger-lane-gates: FAIL on $(TRIGGER_LANE_TOP_NETLIST), see $(TRIGGER_LANE_BUILD)/gates/run.log"; exit 1; }
	@echo "trigger-lane-gates: PASS on $(TRIGGER_LANE_TOP_NETLIST) and $(TRIGGER_LANE_CHAN_NETLIST)"

trigger-lane-gates-base: $(TRIGGER_LANE_BASE_TOP_NETLIST)
	@$(call trigger_lane_netlist_list,$(TRIGGER_LANE_BUILD)/gates_base,$(TRIGGER_LANE_BASE_TOP_NETLIST),$(TRIGGER_LANE_BASE_CHAN_NETLIST))
	@if $(call sim_bench_netlist,$(TRIGGER_LANE_BUILD)/gates_base/files.f,$(TRIGGER_LANE_TOP),$(TRIGGER_LANE_BUILD)/gates_base/run.log); then \
		echo "trigger-lane-gates-base: FAIL, the bench passed on $(TRIGGER_LANE_BASE_TOP_NETLIST)"; exit 1; fi
	@$(call trigger_lane_base,$(TRIGGER_LANE_BUILD)/gates_base/run.log)
	@echo "trigger-lane-gates-base: PASS, the bench fails on $(TRIGGER_LANE_BASE_TOP_NETLIST) as it should"

# SCAN SHIFT
# The chains are traced through both netlists, then the whole chip netlist is
# shifted in the simulator for the traced lengths. Neither target builds a
# netlist: each fails where one is missing.
SCAN_BUILD        ?= build/scan
SCAN_CHAN_NETLIST ?= $(CHAN_BUILD)/final.v
SCAN_TOP_NETLIST  ?= $(firstword $(wildcard $(TOP_BUILD)/final.v) $(TOP_BUILD)/placed.v)
SCAN_SEED         ?= 1
SCAN_BREAK_CHAIN  ?= 2

# TRACER
# The ports held in shift: test mode on, every domain on the core clock and
# the converter and ring clock pads low.
SCAN_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
SCAN_HELD    := test_mode=1 scan_en=1 rst_n=1 ring_clk=0 adc0_clk=0 adc1_clk=0 adc2_clk=0 adc3_clk=0
SCAN_TRACER  := python3 scripts/scan_chains.py
SCAN_TRACE_OPTIONS := $(addprefix --liberty ,$(SCAN_LIBERTY)) $(addprefix --set ,$(SCAN_HELD)) \
                      --no-logic bondpad_70x70 --clock core_clk --chains 6

# SIMULATOR
SCAN_MODELS        := $(KIT_MODELS) $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SCAN_POPPY_OPTIONS := --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 2 \
                      --seed $(SCAN_SEED) +seed=$(SCAN_SEED)

# $(1) folder, $(2) top netlist, $(3) partition netlist
scan_trace = $(SCAN_TRACER) trace $(SCAN_TRACE_OPTIONS) --top $(2) --partition $(3) \
	--report $(1)/chains.txt --plusargs $(1)/chains.args > $(1)/trace.log 2>&1; status=$$?; \
	cat $(1)/trace.log; test $$status -eq 0 && grep -qx 'SCAN CHAINS PASS' $(1)/trace.log

# A run passes when the simulator exits 0, the testbench prints a line for
# each of the six chains and its last word is SCAN SHIFT PASS.
# $(1) folder, $(2) top netlist, $(3) partition netlist, $(4) chain lengths
scan_simulate = printf '%s\n' $(SCAN_MODELS) $(3) $(2) tb/scan_shift_tb.sv > $(1)/files.f && \
	$(POPPY) sim -f $(1)/files.f -f $(4) $(SCAN_POPPY_OPTIONS) > $(1)/shift.log 2>&1; status=$$?; \
	grep -e '^shifting' -e '^chain [0-9]: length' -e 'SCAN SHIFT' $(1)/shift.log; \
	test $$status -eq 0 && test $$(grep -c '^chain [0-9]: length' $(1)/shift.log) -eq 6 && \
	grep -qx 'SCAN SHIFT PASS' $(1)/shift.log && ! grep -q 'SCAN SHIFT FAIL' $(1)/shift.log

.PHONY: scan-shift scan-shift-bad

# Both steps read copies of the netlists, taken once, so that a netlist
# rewritten by the flow meanwhile cannot give the trace and the simulation
# different designs. sources.txt names the originals with their checksums.
SCAN_COPIES := $(SCAN_BUILD)/netlists

scan-shift:
	@test -f $(SCAN_TOP_NETLIST) && test -f $(SCAN_CHAN_NETLIST) || \
		{ echo "scan-shift: FAIL, missing $(SCAN_TOP_NETLIST) or $(SCAN_CHAN_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_COPIES) && mkdir -p $(SCAN_COPIES)
	@cp $(SCAN_TOP_NETLIST) $(SCAN_COPIES)/top.v && cp $(SCAN_CHAN_NETLIST) $(SCAN_COPIES)/partition.v
	@cd $(SCAN_COPIES) && md5sum top.v partition.v | \
		sed 's|top.v$$|$(SCAN_TOP_NETLIST)|; s|partition.v$$|$(SCAN_CHAN_NETLIST)|' > sources.txt
	@echo "scan-shift: top $(SCAN_TOP_NETLIST), partition $(SCAN_CHAN_NETLIST)"
	@$(call scan_trace,$(SCAN_BUILD),$(SCAN_COPIES)/top.v,$(SCAN_COPIES)/partition.v) || \
		{ echo "scan-shift: FAIL in the trace, see $(SCAN_BUILD)/trace.log"; exit 1; }
	@$(call scan_simulate,$(SCAN_BUILD),$(SCAN_COPIES)/top.v,$(SCAN_COPIES)/partition.v,$(SCAN_BUILD)/chains.args) || \
		{ echo "scan-shift: FAIL in the simulation, see $(SCAN_BUILD)/shift.log"; exit 1; }
	@echo "scan-shift: PASS on top $(SCAN_TOP_NETLIST), partition $(SCAN_CHAN_NETLIST)"

# NEGATIVE TEST
# Two neighbouring flops of one chain swap their scan inputs in a copy of
# the partition that only that chain's instance uses. The trace must then
# find the flop that left the chain, and the simulation with the lengths of
# the good netlists must show misses on that chain alone.
SCAN_BAD := $(SCAN_BUILD)/bad

scan-shift-bad:
	@test -f $(SCAN_TOP_NETLIST) && test -f $(SCAN_CHAN_NETLIST) || \
		{ echo "scan-shift-bad: FAIL, missing $(SCAN_TOP_NETLIST) or $(SCAN_CHAN_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)/netlists
	@cp $(SCAN_TOP_NETLIST) $(SCAN_BAD)/netlists/top.v && cp $(SCAN_CHAN_NETLIST) $(SCAN_BAD)/netlists/partition.v
	@echo "scan-shift-bad: top $(SCAN_TOP_NETLIST), partition $(SCAN_CHAN_NETLIST)"
	@$(SCAN_TRACER) break $(SCAN_TRACE_OPTIONS) --top $(SCAN_BAD)/netlists/top.v --partition $(SCAN_BAD)/netlists/partition.v \
		--chain $(SCAN_BREAK_CHAIN) --instance u_chan$(SCAN_BREAK_CHAIN) --out $(SCAN_BAD) \
		--plusargs $(SCAN_BAD)/good_chains.args
	@if $(call scan_trace,$(SCAN_BAD),$(SCAN_BAD)/garfish_top.v,$(SCAN_BAD)/garfish_chan.v); then \
		echo "scan-shift-bad: FAIL, the trace passed the broken chain"; exit 1; fi
	@grep -q '^scan flops on no chain: 1$$' $(SCAN_BAD)/trace.log || \
		{ echo "scan-shift-bad: FAIL, the trace did not find the flop off the chain"; exit 1; }
	@if $(call scan_simulate,$(SCAN_BAD),$(SCAN_BAD)/garfish_top.v,$(SCAN_BAD)/garfish_chan.v,$(SCAN_BAD)/good_chains.args); then \
		echo "scan-shift-bad: FAIL, the simulation passed the broken chain"; exit 1; fi
	@grep -q '^chain $(SCAN_BREAK_CHAIN): length .*, mismatches [1-9]' $(SCAN_BAD)/shift.log && \
		test $$(grep '^chain [0-9]: length' $(SCAN_BAD)/shift.log | grep -c 'mismatches 0, unknown 0$$') -eq 5 || \
		{ echo "scan-shift-bad: FAIL, the misses are not on chain $(SCAN_BREAK_CHAIN) alone"; exit 1; }
	@echo "scan-shift-bad: PASS, both the trace and the simulation failed on the broken chain"

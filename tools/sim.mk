# SIMULATOR
POPPY          ?= poppy
POPPY_SEED     ?= 1
SIM_BUILD      ?= build/bench/poppy
POPPY_BUILD    ?= $(SIM_BUILD)
BENCH_DESIGN   ?= designs/garfish_top.json
KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAM       := $(KIT_REF)/sg13g2_sram/verilog
POPPY_OPTIONS  := --top garfish_tb --timescale 1ns/1ps -DFUNCTIONAL -Irtl --seed $(POPPY_SEED)
BENCH_PERIOD   = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_RUNS     = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')

BENCH_SOURCES := model/garfish_model_pkg.sv tb/next_chip_node.sv tb/garfish_tb.sv
KIT_MODELS    := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

.PHONY: bench-four-state bench-four-state-random outputs-four-state

# FILE LIST
$(POPPY_BUILD)/files.f: $(BENCH_DESIGN) $(BENCH_SOURCES) $(wildcard tb/models/*.v)
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["files"]))' > $@
	ls tb/models/*.v >> $@
	printf '%s\n' $(KIT_MODELS) $(BENCH_SOURCES) >> $@

# A run passes when Poppy exits 0 and the last line of the bench is BENCH PASS.
define poppy_run
	$(POPPY) sim -f $(POPPY_BUILD)/files.f $(POPPY_OPTIONS) $(2) $(subst $(comma), ,$(1)) +period_ns=$(BENCH_PERIOD) \
	  > $(POPPY_BUILD)/run.$(1)$(3).log 2>&1 && \
	  grep -v -e '^FIGURE ' -e 'warning' $(POPPY_BUILD)/run.$(1)$(3).log | grep -v '^[[:space:]]*$$' | tail -n 1 | grep -qx 'BENCH PASS' && \
	  ! grep -q 'BENCH FAIL' $(POPPY_BUILD)/run.$(1)$(3).log && echo "$(1)$(3): PASS" || \
	  { echo "$(1)$(3): FAIL, see $(POPPY_BUILD)/run.$(1)$(3).log"; exit 1; }
endef
comma := ,

# RUNS
# Every run of the design file in four states, and again from the simulator's
# random two-state start. The outputs run fails when ring_out, ring_frame_out or
# scan_out is unknown at any core clock edge after the reset.
bench-four-state: $(POPPY_BUILD)/files.f
	@status=0; $(foreach run,$(BENCH_RUNS),( $(call poppy_run,$(run),,) ) || status=1;) exit $$status

bench-four-state-random: $(POPPY_BUILD)/files.f
	@status=0; $(foreach run,$(BENCH_RUNS),( $(call poppy_run,$(run),--two-state=random:$(POPPY_SEED) --two-state-module garfish_top,.random) ) || status=1;) exit $$status

outputs-four-state: $(POPPY_BUILD)/files.f
	@$(call poppy_run,+test=outputs,,)

# POWER WINDOW
# The workload run with a monitor that prints each trigger's time, from
# which the power window is taken.
.PHONY: power-window-run
power-window-run: $(POPPY_BUILD)/files.f scripts/power_window.sv
	$(POPPY) sim -f $(POPPY_BUILD)/files.f scripts/power_window.sv $(POPPY_OPTIONS) --top power_window \
	  +test=workload +period_ns=$(BENCH_PERIOD) > $(POPPY_BUILD)/window.log 2>&1

# BENCHES WITH A TOP OF THEIR OWN
# $(1) file list, $(2) bench top, $(3) log. The simulator's exit status is
# the recipe's, and the caller reads the verdict from the log.
SIM_THREADS ?= 4
sim_bench_rtl     = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps -DFUNCTIONAL --seed $(POPPY_SEED) \
	--threads $(SIM_THREADS) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1
sim_bench_netlist = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps -DFUNCTIONAL -nospecify --seed $(POPPY_SEED) \
	--threads $(SIM_THREADS) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1

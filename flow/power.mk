# RELEASE 1.3
# Release 1.2's sources with the clock gates of power/release_1_3.patch,
# implemented afresh at both levels by the same flow, in build/power. The
# flow's targets run in a make of their own with the level folders and
# sources pointed there, so release 1.1's and 1.2's databases stay as they
# are.
POWER_BUILD     := build/power
POWER_SRC       := $(POWER_BUILD)/src
POWER_PATCHFILE := power/release_1_3.patch
POWER_CHAN      := $(POWER_BUILD)/garfish_chan
POWER_TOP       := $(POWER_BUILD)/garfish_top
POWER_TOP_WORK  := $(CURDIR)/$(POWER_BUILD)/flowtop
POWER_CHAN_RTL  := $(addprefix $(POWER_SRC)/,$(CHAN_RTL))
POWER_TOP_RTL   := $(addprefix $(POWER_SRC)/,$(TOP_RTL))

.PHONY: power-source power-chan power-top power

# PATCHED SOURCES
power-source: $(POWER_SRC)/patched

$(POWER_SRC)/patched: $(ECO_SRC)/patched $(POWER_PATCHFILE)
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(POWER_SRC)/
	patch -p1 -d $(POWER_SRC) --no-backup-if-mismatch < $(POWER_PATCHFILE)
	touch $@

# LEVELS
# POWER_CHAN_VIEWS lets the top start from other partition views while the
# partition is still being built, to judge the top at placement.
POWER_CHAN_VIEWS ?= $(POWER_CHAN)

POWER_MAKE = $(MAKE) --no-print-directory CHAN_CONFIG=flow/garfish_chan/power.mk \
	TOP_CONFIG=$(CURDIR)/flow/garfish_top/power.mk CHAN_BUILD=$(POWER_CHAN) CHAN_RTL="$(POWER_CHAN_RTL)" \
	TOP_BUILD=$(POWER_TOP) TOP_WORK=$(POWER_TOP_WORK) TOP_RTL="$(POWER_TOP_RTL)" \
	CHAN_VIEWS=$(POWER_CHAN_VIEWS) FINISH_BUILD=$(POWER_BUILD)/finish \
	CHECKS_BUILD=$(POWER_BUILD)/checks LANES_BUILD=$(POWER_BUILD)/lanes \
	EQUIV_BUILD=$(POWER_BUILD)/equiv SCAN_BUILD=$(POWER_BUILD)/scan \
	EQUIV_TOP_RTL="$(POWER_TOP_RTL) $(POWER_SRC)/rtl/garfish_chan.sv" \
	EARLY_CHAN_CONFIG=signoff/garfish_chan_power.toml EARLY_TOP_CONFIG=signoff/garfish_top_power.toml \
	EXTRACT_OPEN=1 EXTRACT_SCALE_max=1.12,1.0 EXTRACT_SCALE_min=0.88,1.0

POWER_CHAN_SPEFS := $(foreach rc,min nom max,$(POWER_CHAN)/spef/garfish_chan_$(rc).spef)
POWER_TOP_SPEFS  := $(foreach rc,min nom max,$(POWER_TOP)/spef/garfish_top_$(rc).spef)

power-chan-%: power-source
	$(POWER_MAKE) chan-$*

power-top-%: power-source
	$(POWER_MAKE) top-$*

# Any other target of the flow or of the own checks, on release 1.3: make
# power-route-check, power-flat-timing, power-lanes and so on.
power-%: power-source
	$(POWER_MAKE) $*

power-chan: power-source
	$(POWER_MAKE) chan-final chan-gds chan-abstract $(POWER_CHAN_SPEFS)

power-top: power-chan
	$(POWER_MAKE) top-final $(POWER_TOP)/final.gds $(POWER_TOP_SPEFS)

power: power-chan power-top

# HAND-OFF
# Release 1.3's hand-off is make power-handoff-views; make handoff builds
# release 1.4's (flow/release.mk).

# POWER WINDOW
# Each window configuration's times against the workload run of its own
# release's sources. A copy of release 1.3's partition configuration with
# the window's end one core cycle late must fail.
POWER_WINDOW       := $(POWER_BUILD)/window
POWER_WINDOW_CHECK  = python3 scripts/power_window.py --period-ns $(BENCH_PERIOD)
POWER_WINDOW_RUN    = $(MAKE) --no-print-directory power-window-run
BENCH_FILES        := model/garfish_model_pkg.sv tb/next_chip_node.sv tb/garfish_tb.sv

.PHONY: power-window power-window-bad

power-window: eco-source power-source release-source scripts/power_window.py
	$(POWER_WINDOW_RUN) SIM_BUILD=$(POWER_WINDOW)/eco BENCH_DESIGN=designs/garfish_top_eco.json \
		BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))"
	$(POWER_WINDOW_RUN) SIM_BUILD=$(POWER_WINDOW)/power BENCH_DESIGN=designs/garfish_top_power.json \
		BENCH_SOURCES="$(addprefix $(POWER_SRC)/,$(BENCH_FILES))"
	$(POWER_WINDOW_CHECK) --log $(POWER_WINDOW)/eco/window.log signoff/garfish_chan_eco_window.toml \
		signoff/garfish_top_eco_window.toml
	$(POWER_WINDOW_CHECK) --log $(POWER_WINDOW)/power/window.log signoff/garfish_chan_power.toml \
		signoff/garfish_top_power.toml signoff/garfish_chan_spare.toml
	$(POWER_WINDOW_RUN) SIM_BUILD=$(POWER_WINDOW)/release BENCH_DESIGN=designs/garfish_top_release.json \
		BENCH_SOURCES="$(addprefix $(RELEASE_SRC)/,$(BENCH_FILES))"
	$(POWER_WINDOW_CHECK) --log $(POWER_WINDOW)/release/window.log signoff/garfish_top_spare.toml

power-window-bad: power-window
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		print(re.sub(r"^to_ns = ([0-9.]+)", lambda m: f"to_ns = {float(m.group(1)) + 6.45:.3f}", text, flags=re.M), end="")' \
		signoff/garfish_chan_power.toml > $(POWER_WINDOW)/late.toml
	! cmp -s signoff/garfish_chan_power.toml $(POWER_WINDOW)/late.toml
	! $(POWER_WINDOW_CHECK) --log $(POWER_WINDOW)/power/window.log $(POWER_WINDOW)/late.toml > $(POWER_WINDOW)/late.txt
	grep "^FAIL $(POWER_WINDOW)/late.toml: window" $(POWER_WINDOW)/late.txt

# CLOCK GATE PROOF
# The proof reads release 1.3's patched sources.
gating-proof gating-proof-bad: power-source

# GRID CURRENT DENSITY
# Both levels' grids against the technology LEF's limits, on the drop
# analysis of release 1.3's sign-off runs, and the failing copy on the
# partition's.
POWER_CURRENT = $(MAKE) --no-print-directory CURRENT_CHAN_LEF=$(POWER_CHAN)/garfish_chan.lef

.PHONY: power-current-density
power-current-density:
	status=0; \
	$(POWER_CURRENT) current-density CURRENT_RUN=build/signoff/garfish_chan_power || status=1; \
	$(POWER_CURRENT) current-density CURRENT_RUN=build/signoff/garfish_top_power || status=1; \
	$(POWER_CURRENT) current-density-bad CURRENT_RUN=build/signoff/garfish_chan_power || status=1; \
	exit $$status

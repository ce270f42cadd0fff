# CLOCK GATES AND ASYNCHRONOUS RESETS
# Every clock gate of both levels' synthesized and routed netlists must be
# open whenever the asynchronous reset of a register behind it is active.
# Cell functions come from the typical Liberty, and the partition is a black
# box in the top. Release 1.3's build runs it as make power-gate-reset-check.
GATE_RESET_BUILD   ?= $(CHECKS_BUILD)/gate_reset
GATE_RESET_TIMEOUT ?= 120

GATE_RESET_CHAN_LIBS ?= $(CHAN_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(CHAN_PLATFORM)/lib/$(CHAN_BANK)_typ_1p20V_25C.lib
GATE_RESET_TOP_LIBS ?= $(TOP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(TOP_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(CHAN_TYP_LIB)

GATE_RESET      = python3 scripts/gate_reset_check.py --timeout $(GATE_RESET_TIMEOUT)
GATE_RESET_CHAN = $(GATE_RESET) --top garfish_chan $(addprefix --liberty ,$(GATE_RESET_CHAN_LIBS))

# The bond pads have no Liberty, and they connect only to the pads.
GATE_RESET_TOP = $(GATE_RESET) --top garfish_top $(addprefix --liberty ,$(GATE_RESET_TOP_LIBS)) \
	--stub bondpad_70x70

.PHONY: gate-reset-check gate-reset-check-bad

gate-reset-check:
	@mkdir -p $(GATE_RESET_BUILD); status=0; \
	for stage in synth final; do \
		$(GATE_RESET_CHAN) $(CHAN_BUILD)/$$stage.v --report $(GATE_RESET_BUILD)/garfish_chan_$$stage.txt || status=1; \
		$(GATE_RESET_TOP) $(TOP_BUILD)/$$stage.v --report $(GATE_RESET_BUILD)/garfish_top_$$stage.txt || status=1; \
	done; \
	exit $$status

# GATE TIED LOW
# The check must fail on a copy of the partition's synthesized netlist in
# which one gate's GATE pin is tied to 0, at that gate alone, and because
# the gate can close under reset rather than because it could not run.
GATE_RESET_BAD      = $(GATE_RESET_BUILD)/bad
GATE_RESET_BAD_GATE ?= u_regs.u_held_gate.u_cell

gate-reset-check-bad:
	@rm -rf $(GATE_RESET_BAD) && mkdir -p $(GATE_RESET_BAD)
	@cell='\$(GATE_RESET_BAD_GATE) ' awk -v low="1'b0" \
		'/sg13g2_slgcp/ && index($$0, ENVIRON["cell"]) { inside = 1 } \
		inside && sub(/\.GATE\([^)]*\)/, ".GATE(" low ")") { tied++ } \
		inside && /;/ { inside = 0 } \
		{ print } \
		END { exit tied != 1 }' $(CHAN_BUILD)/synth.v > $(GATE_RESET_BAD)/synth.v \
		|| { echo "could not tie GATE of $(GATE_RESET_BAD_GATE) low in $(CHAN_BUILD)/synth.v"; exit 1; }
	@if $(GATE_RESET_CHAN) $(GATE_RESET_BAD)/synth.v --report $(GATE_RESET_BAD)/report.txt \
		> $(GATE_RESET_BAD)/check.log 2>&1; then \
		echo "the check passed with GATE of $(GATE_RESET_BAD_GATE) tied low"; exit 1; fi
	@report=$(GATE_RESET_BAD)/report.txt; \
	grep -qF "FAIL $(GATE_RESET_BAD_GATE): can close while reset net" $$report \
		|| { tail -3 $(GATE_RESET_BAD)/check.log; echo "the check failed, but not at $(GATE_RESET_BAD_GATE)"; exit 1; }; \
	[ "$$(grep -c "^FAIL " $$report)" -eq 1 ] \
		|| { grep "^FAIL " $$report; echo "the check failed at more than $(GATE_RESET_BAD_GATE)"; exit 1; }; \
	grep -F "FAIL $(GATE_RESET_BAD_GATE):" $$report; \
	echo "the check fails at $(GATE_RESET_BAD_GATE) with its GATE tied low, as it should"

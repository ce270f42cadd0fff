# CLOCK GATE HOLD PROOF
# Release 1.3's clock gates, proved on the next-state functions of each
# module that holds one. The RTL folder is the patched copy by default.
GATING_BUILD   ?= build/gating
GATING_RTL     ?= build/power/src/rtl
GATING_THREADS ?= 3
GATING_TIMEOUT ?= 600

# Cell and macro Liberty, read for the pins of their black boxes.
GATING_LIBS ?= $(CHAN_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHAN_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(CHAN_PLATFORM)/lib/$(CHAN_BANK)_slow_1p08V_125C.lib \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

GATING_CHECK = python3 scripts/gate_hold_proof.py --threads $(GATING_THREADS) --timeout $(GATING_TIMEOUT) \
	$(addprefix --liberty ,$(GATING_LIBS))

.PHONY: gating-proof gating-proof-bad

gating-proof:
	@$(GATING_CHECK) --rtl $(GATING_RTL) --out $(GATING_BUILD)

# DROPPED ENABLE TERM
# The check must fail on a copy of the RTL in which peak_interp's enable
# loses done, and only there, with done as the register that would change.
GATING_BAD = $(GATING_BUILD)/bad

gating-proof-bad:
	@rm -rf $(GATING_BAD)
	@mkdir -p $(GATING_BAD)
	@test -d $(GATING_RTL) || { echo "no RTL folder $(GATING_RTL)"; exit 1; }
	@cp -r $(GATING_RTL) $(GATING_BAD)/rtl
	@chmod -R u+w $(GATING_BAD)/rtl
	@sed -i 's/^\( *assign clock_on = bin_valid | busy | located\) | done\( | ~rst_n;\)/\1\2/' $(GATING_BAD)/rtl/peak_interp.sv
	@grep -q "^ *assign clock_on = bin_valid | busy | located | ~rst_n;" $(GATING_BAD)/rtl/peak_interp.sv \
		|| { echo "could not drop done from peak_interp's enable"; exit 1; }
	@if $(GATING_CHECK) --rtl $(GATING_BAD)/rtl --out $(GATING_BAD) > $(GATING_BAD)/check.log 2>&1; then \
		echo "the hold proof passed without done in peak_interp's enable"; exit 1; fi
	@report=$(GATING_BAD)/report.txt; \
	grep -q "^result peak_interp.u_clock_gate: FAIL (.*counterexample: done changes from 1 to 0" $$report \
		|| { tail -5 $(GATING_BAD)/check.log; echo "the hold proof failed, but not at peak_interp's done"; exit 1; }; \
	[ "$$(grep -c "^result .*: FAIL" $$report)" -eq 1 ] \
		|| { grep "^result .*: FAIL" $$report; echo "the hold proof failed at more than peak_interp's gate"; exit 1; }; \
	grep "^result peak_interp.u_clock_gate" $$report; \
	echo "the hold proof fails at peak_interp's gate with done changing, as it should"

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

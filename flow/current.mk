# POWER GRID CURRENT DENSITY
# Every segment and via of a sign-off IR run against its layer's DC limit in
# the technology LEF, on the layout that the run analysed. The run folder is
# the one that the sign-off command wrote for a level, for instance
# build/signoff/garfish_top_eco. The cells', banks' and pads' supply pins
# come from their LEFs, and the partition's abstract stands in the top.
CURRENT_RUN      ?= build/signoff/garfish_chan_eco
CURRENT_NETS     ?= VDD VSS
CURRENT_BUILD    ?= build/current
CURRENT_OUT       = $(CURRENT_BUILD)/$(notdir $(CURRENT_RUN))
CURRENT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CURRENT_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CURRENT_CHAN_LEF ?= build/eco/garfish_chan/garfish_chan.lef
CURRENT_TECH_LEF ?= $(CURRENT_PLATFORM)/lef/sg13g2_tech.lef

# A LEF that is not there is left out, and the check then fails on any
# master of the layout that no LEF defines.
CURRENT_LEFS ?= $(wildcard $(addprefix $(CURRENT_PLATFORM)/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
	RM_IHPSG13_1P_64x64_c2_bm_bist.lef) \
	$(CURRENT_SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	$(CURRENT_SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(CURRENT_CHAN_LEF))

CURRENT_CHECK = python3 scripts/current_density.py --def $(CURRENT_RUN)/layout/final.def \
	--tech $(CURRENT_TECH_LEF) $(addprefix --lef ,$(CURRENT_LEFS))

.PHONY: current-density current-density-bad

current-density:
	@mkdir -p $(CURRENT_OUT)
	@$(CURRENT_CHECK) --report $(CURRENT_OUT)/current_density.txt \
		$(foreach net,$(CURRENT_NETS),$(net)=$(CURRENT_RUN)/ir/$(net).current.csv)

# RAISED SEGMENT
# The check must fail on a copy of the run's VDD currents in which the first
# Metal5 segment carries 1 A, and must name that segment as the worst of its
# layer. Exit code 1 means a segment over its limit, and any other failure
# means that the check could not run.
CURRENT_BAD = $(CURRENT_OUT)/bad

current-density-bad:
	@mkdir -p $(CURRENT_BAD) && rm -f $(CURRENT_BAD)/raised.txt
	@awk -F, -v OFS=, -v raised=$(CURRENT_BAD)/raised.txt \
		'FNR > 1 && !done && $$1 == "Metal5" && $$4 == "Metal5" { \
			$$7 = "1.000e+00"; done = 1; printf "%.4f %.4f\n", ($$2 + $$5) / 2, ($$3 + $$6) / 2 > raised } \
		{ print }' $(CURRENT_RUN)/ir/VDD.current.csv > $(CURRENT_BAD)/VDD.current.csv
	@test -s $(CURRENT_BAD)/raised.txt || { echo "no Metal5 segment in $(CURRENT_RUN)/ir/VDD.current.csv"; exit 1; }
	@$(CURRENT_CHECK) --report $(CURRENT_BAD)/current_density.txt VDD=$(CURRENT_BAD)/VDD.current.csv \
		$(foreach net,$(filter-out VDD,$(CURRENT_NETS)),$(net)=$(CURRENT_RUN)/ir/$(net).current.csv) \
		> $(CURRENT_BAD)/check.log 2>&1; code=$$?; \
	read x y < $(CURRENT_BAD)/raised.txt; \
	if [ $$code -eq 0 ]; then echo "current density passed with 1 A in the Metal5 segment at ($$x, $$y)"; exit 1; fi; \
	if [ $$code -ne 1 ]; then tail -3 $(CURRENT_BAD)/check.log; echo "current density could not run on the copy"; exit 1; fi; \
	grep -q "^over VDD Metal5 at ($$x, $$y): " $(CURRENT_BAD)/check.log \
		|| { echo "current density failed, but not at the raised Metal5 segment ($$x, $$y)"; exit 1; }; \
	echo "current density fails at the raised Metal5 segment ($$x, $$y), as it should"

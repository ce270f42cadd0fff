# METAL FILL IN THE TIMING
# The chip's metal fill is drawn on the finished GDS, after extraction. Here
# it is added to each level's routed layout as grounded metal, each level is
# extracted again as the flow's final stage extracts, scaled to min and max
# RC, and the flat timing in functional mode runs with and without it.
FILL_BUILD    = build/fill
FILL_GDS     ?= $(TOP_BUILD)/final.gds
FILL_PYTHON  ?= $(or $(PYTHON_EXE),python3)
FILL_HALO    ?= 2.0
FILL_RC      := min max
FILL_RCX_RULES ?= $(TOP_PLATFORM)/rcx_patterns.rules

# The flat timing reads one partition SPEF for all four copies, so one
# copy's fill stands for the others.
FILL_INSTANCE ?= u_chan0

.PHONY: fill-extract fill-timing flat-worst fill-settings-changed

# SETTINGS
# Rewritten only when they change, so that a new instance or halo redoes the
# shapes and the partition's extraction.
FILL_SETTINGS = instance $(FILL_INSTANCE), halo $(FILL_HALO) um, fill from $(FILL_GDS)

$(FILL_BUILD)/settings.txt: fill-settings-changed
	@mkdir -p $(@D)
	@echo '$(FILL_SETTINGS)' | cmp -s - $@ || echo '$(FILL_SETTINGS)' > $@

# SHAPES
# Metal fill of the chip by level: the top's own area, and each partition's
# outline in the partition's coordinates, each with a halo across the
# outline. The log is written last.
$(FILL_BUILD)/shapes.log: $(FILL_GDS) $(TOP_BUILD)/final.def $(CHAN_BUILD)/final.def scripts/fill_shapes.py \
		$(FILL_BUILD)/settings.txt
	rm -rf $(FILL_BUILD)/shapes $@
	$(FILL_PYTHON) scripts/fill_shapes.py $(FILL_GDS) $(TOP_BUILD)/final.def $(CHAN_BUILD)/final.def \
		$(FILL_BUILD)/shapes --halo $(FILL_HALO) > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	mv $@.part $@
	cat $@

# EXTRACTION WITH AND WITHOUT FILL
# Both are extracted by the same script from the same routed layout, and
# each fill SPEF is checked against the one without, net for net: it must
# carry more capacitance.
fill-extract: $(foreach rc,$(FILL_RC),$(CHAN_SPEF_DIR)/garfish_chan_fill_$(rc).spef \
	$(TOP_SPEF_DIR)/garfish_top_fill_$(rc).spef)

# Arguments: level, routed database, shapes (none for the layout alone), RC
# corner, SPEF to compare with (none), SPEF.
define extract_fill
mkdir -p $(dir $(6))
LAYOUT_DB=$(2) FILL_SHAPES=$(3) EXTRACT_RULES=$(FILL_RCX_RULES) \
	EXTRACT_SPEF=$(6).nominal $(PNR) -exit -no_splash -threads $(FLOW_THREADS) flow/scripts/common_extract_fill.tcl \
	> $(6).log 2>&1 || { tail -5 $(6).log; exit 1; }
python3 scripts/spef_scale.py $(6).nominal $(6).part $(EXTRACT_SCALE_$(4)) >> $(6).log
rm $(6).nominal
if [ -n "$(5)" ]; then \
	awk '/^\*D_NET/ { nets[FILENAME]++; total[FILENAME] += $$3 } \
	END { plain = total[ARGV[1]]; filled = total[ARGV[2]]; \
	if (nets[ARGV[1]] == 0 || nets[ARGV[1]] != nets[ARGV[2]]) { \
		printf "$(1) $(4): %d nets without fill, %d with\n", nets[ARGV[1]], nets[ARGV[2]]; exit 1 } \
	printf "$(1) $(4): total capacitance %.3f pF without fill, %.3f pF with, %+.2f%%\n", \
		plain, filled, 100 * (filled - plain) / plain; exit !(filled > plain) }' \
	$(5) $(6).part >> $(6).log || { tail -1 $(6).log; exit 1; }; \
	tail -1 $(6).log; \
fi
mv $(6).part $(6)
endef

.PRECIOUS: $(CHAN_SPEF_DIR)/garfish_chan_nofill_%.spef $(TOP_SPEF_DIR)/garfish_top_nofill_%.spef

$(CHAN_SPEF_DIR)/garfish_chan_nofill_%.spef: $(CHAN_BUILD)/final.def flow/scripts/common_extract_fill.tcl scripts/spef_scale.py
	$(call extract_fill,garfish_chan,$(CHAN_RESULTS)/6_final.odb,,$*,,$@)

$(TOP_SPEF_DIR)/garfish_top_nofill_%.spef: $(TOP_BUILD)/final.def flow/scripts/common_extract_fill.tcl scripts/spef_scale.py
	$(call extract_fill,garfish_top,$(TOP_RESULTS)/6_final.odb,,$*,,$@)

$(CHAN_SPEF_DIR)/garfish_chan_fill_%.spef: $(CHAN_SPEF_DIR)/garfish_chan_nofill_%.spef $(FILL_BUILD)/shapes.log
	$(call extract_fill,garfish_chan,$(CHAN_RESULTS)/6_final.odb,$(FILL_BUILD)/shapes/garfish_chan_$(FILL_INSTANCE).txt,$*,$<,$@)

$(TOP_SPEF_DIR)/garfish_top_fill_%.spef: $(TOP_SPEF_DIR)/garfish_top_nofill_%.spef $(FILL_BUILD)/shapes.log
	$(call extract_fill,garfish_top,$(TOP_RESULTS)/6_final.odb,$(FILL_BUILD)/shapes/garfish_top.txt,$*,$<,$@)

# WORST PATHS
# The worst endpoints of each check and their paths in full, passing or
# not, for every mode and corner of the flat timing.
flat-worst: flat-views
	@mkdir -p $(CHECKS_BUILD)/logs
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		report=$(CHECKS_BUILD)/flat_worst_$${mode}_$$corner.txt; log=$(CHECKS_BUILD)/logs/flat_worst_$${mode}_$$corner.log; \
		rm -f $$report; \
		$(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/garfish_top_flat_$$mode.sdc \
			FLAT_REPORT=$$report $(FLAT_RUN) scripts/flat_worst.tcl > $$log 2>&1 \
			|| { grep -s "^could not time" $$report; echo "no worst paths for $$mode $$corner, see $$log"; exit 1; }; \
	done; done

# COMPARISON
# Both runs read the same netlists and differ only in their SPEFs. The
# flat timing with fill decides the result. A run that could not time, or
# that lacks a figure, fails the target.
FILL_VIEWS = FLAT_MODES=func FLAT_CHAN_NETLIST=$(CHAN_BUILD)/final.v FLAT_TOP_NETLIST=$(TOP_BUILD)/final.v \
	FLAT_CHAN_DEF=$(CHAN_BUILD)/final.def FLAT_TOP_DEF=$(TOP_BUILD)/final.def
FILL_WITHOUT_CHECKS = $(FILL_BUILD)/checks_without
FILL_WITH_CHECKS    = build/checks_fill
FILL_WITHOUT = $(FILL_VIEWS) CHECKS_BUILD=$(FILL_WITHOUT_CHECKS) \
	FLAT_CHAN_SPEF=$(CHAN_SPEF_DIR)/garfish_chan_nofill_%.spef FLAT_TOP_SPEF=$(TOP_SPEF_DIR)/garfish_top_nofill_%.spef
FILL_WITH = $(FILL_VIEWS) CHECKS_BUILD=$(FILL_WITH_CHECKS) \
	FLAT_CHAN_SPEF=$(CHAN_SPEF_DIR)/garfish_chan_fill_%.spef FLAT_TOP_SPEF=$(TOP_SPEF_DIR)/garfish_top_fill_%.spef
FILL_REPORT = $(FILL_BUILD)/fill_timing.txt

fill-timing: fill-extract
	@rm -f $(FILL_REPORT)
	@$(MAKE) --no-print-directory $(FILL_WITHOUT) flat-timing > $(FILL_BUILD)/flat_timing_without.log 2>&1; \
		echo "without fill:"; grep "^result\|^could not time" $(FILL_BUILD)/flat_timing_without.log || true
	@$(MAKE) --no-print-directory $(FILL_WITH) flat-timing > $(FILL_BUILD)/flat_timing_with.log 2>&1; \
		echo $$? > $(FILL_BUILD)/flat_timing_with.status; \
		echo "with fill:"; grep "^result\|^could not time" $(FILL_BUILD)/flat_timing_with.log || true
	@$(MAKE) --no-print-directory $(FILL_WITHOUT) flat-worst
	@$(MAKE) --no-print-directory $(FILL_WITH) flat-worst
	@{ echo "Metal fill in the flat timing, func mode, fill treated as grounded"; \
		echo "Fill of $(FILL_INSTANCE) read for all four partitions"; \
		grep -h "total capacitance" $(CHAN_SPEF_DIR)/garfish_chan_fill_*.spef.log $(TOP_SPEF_DIR)/garfish_top_fill_*.spef.log; \
		echo; printf "%-6s %-6s %11s %11s %8s %11s %11s %12s %9s\n" corner check wns_without wns_with change \
			tns_without tns_with fail_without fail_with; } > $(FILL_REPORT).part
	@for corner in $(FLAT_CORNERS); do for check in setup hold; do \
		awk -v corner=$$corner -v check=$$check ' \
			FILENAME == ARGV[1] && $$1 == check && NF == 4 { tns[0] = $$3; failing[0] = $$4 } \
			FILENAME == ARGV[2] && $$1 == check && NF == 4 { tns[1] = $$3; failing[1] = $$4 } \
			FILENAME == ARGV[3] && $$1 == "worst" && $$2 == check { wns[0] = $$3; path[0] = $$6 " -> " $$8 } \
			FILENAME == ARGV[4] && $$1 == "worst" && $$2 == check { wns[1] = $$3; path[1] = $$6 " -> " $$8 } \
			END { if (!(0 in tns) || !(1 in tns) || !(0 in wns) || !(1 in wns)) { \
					print "no " corner " " check " figures to compare" > "/dev/stderr"; exit 1 } \
				printf "%-6s %-6s %11.3f %11.3f %+8.3f %11.3f %11.3f %12d %9d\n", corner, check, \
					wns[0], wns[1], wns[1] - wns[0], tns[0], tns[1], failing[0], failing[1]; \
				printf "  without: %s\n  with:    %s\n", path[0], path[1] }' \
			$(FILL_WITHOUT_CHECKS)/flat_timing_func_$$corner.txt $(FILL_WITH_CHECKS)/flat_timing_func_$$corner.txt \
			$(FILL_WITHOUT_CHECKS)/flat_worst_func_$$corner.txt $(FILL_WITH_CHECKS)/flat_worst_func_$$corner.txt \
			>> $(FILL_REPORT).part || exit 1; \
	done; done
	@mv $(FILL_REPORT).part $(FILL_REPORT)
	@cat $(FILL_REPORT)
	@test "$$(cat $(FILL_BUILD)/flat_timing_with.status)" -eq 0 \
		|| { echo "flat timing with fill fails, see $(FILL_WITH_CHECKS)"; exit 1; }

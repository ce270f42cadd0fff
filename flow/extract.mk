# EXTRACTION CORNERS
# The flow's final stage extracts each routed level with the kit's one
# OpenRCX rule set, at nominal RC. Max RC takes every resistance and
# capacitance 11% up and min RC 11% down, about as far as the sign-off's
# extraction corners lie from nominal. The kit's three rule sets derived for
# another extractor gave 2.7 times the nominal capacitance on the same
# partition (run 38), and are not used.
EXTRACT_SCALE_min := 0.89
EXTRACT_SCALE_nom := 1.0
EXTRACT_SCALE_max := 1.11

# OPEN EXTRACTION
# With EXTRACT_OPEN = 1 (release 1.3), each routed DEF is extracted afresh
# by OpenROAD's extractor, which the sign-off command runs, in place of the
# router's final stage: on the same partition DEF the router's read 266.0 pF
# where OpenROAD's read 259.4, about 1.9 fF more on each net, and the views
# and flat timing had then timed the partition's paths 0.09 ns slower than
# its sign-off (run 67). The corners then scale capacitance alone, 12% up and
# down, as the sign-off's corners do (EXTRACT_SCALE_max = 1.12,1.0).
EXTRACT_OPEN  ?= 0
EXTRACT_RULES ?= $(TOP_PLATFORM)/rcx_patterns.rules

CHAN_SPEFS_RC := $(foreach rc,min nom max,$(CHAN_SPEF_DIR)/garfish_chan_$(rc).spef)
TOP_SPEFS_RC  := $(foreach rc,min nom max,$(TOP_SPEF_DIR)/garfish_top_$(rc).spef)

ifeq ($(EXTRACT_OPEN),1)
CHAN_SPEF_NOMINAL := $(CHAN_SPEF_DIR)/garfish_chan_open.spef
TOP_SPEF_NOMINAL  := $(TOP_SPEF_DIR)/garfish_top_open.spef
else
CHAN_SPEF_NOMINAL := $(CHAN_RESULTS)/6_final.spef
TOP_SPEF_NOMINAL  := $(TOP_RESULTS)/6_final.spef
endif

.PHONY: extract
extract: $(CHAN_SPEFS_RC) $(TOP_SPEFS_RC)

# Arguments: LEFs, routed DEF, SPEF.
define extract_open
mkdir -p $(dir $(3))
EXTRACT_LEFS="$(1)" EXTRACT_DEF=$(2) EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$(3).part \
	openroad -exit -no_splash -threads $(FLOW_THREADS) flow/scripts/common_extract_def.tcl \
	> $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
mv $(3).part $(3)
endef

$(CHAN_SPEF_DIR)/garfish_chan_open.spef: $(CHAN_BUILD)/final.def flow/scripts/common_extract_def.tcl
	$(call extract_open,$(FLAT_CHAN_LEFS),$(CHAN_BUILD)/final.def,$@)

$(TOP_SPEF_DIR)/garfish_top_open.spef: $(TOP_BUILD)/final.def flow/scripts/common_extract_def.tcl $(CHAN_LEF)
	$(call extract_open,$(FLAT_TOP_LEFS),$(TOP_BUILD)/final.def,$@)

$(CHAN_SPEFS_RC): $(CHAN_SPEF_DIR)/garfish_chan_%.spef: $(CHAN_BUILD)/final.def scripts/spef_scale.py \
		$(filter-out $(CHAN_RESULTS)/%,$(CHAN_SPEF_NOMINAL))
	mkdir -p $(@D)
	python3 scripts/spef_scale.py $(CHAN_SPEF_NOMINAL) $@ $(EXTRACT_SCALE_$*)

$(TOP_SPEFS_RC): $(TOP_SPEF_DIR)/garfish_top_%.spef: $(TOP_BUILD)/final.def scripts/spef_scale.py \
		$(filter-out $(TOP_RESULTS)/%,$(TOP_SPEF_NOMINAL))
	mkdir -p $(@D)
	python3 scripts/spef_scale.py $(TOP_SPEF_NOMINAL) $@ $(EXTRACT_SCALE_$*)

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

CHAN_SPEFS_RC := $(foreach rc,min nom max,$(CHAN_SPEF_DIR)/garfish_chan_$(rc).spef)
TOP_SPEFS_RC  := $(foreach rc,min nom max,$(TOP_SPEF_DIR)/garfish_top_$(rc).spef)

.PHONY: extract
extract: $(CHAN_SPEFS_RC) $(TOP_SPEFS_RC)

$(CHAN_SPEFS_RC): $(CHAN_SPEF_DIR)/garfish_chan_%.spef: $(CHAN_BUILD)/final.def scripts/spef_scale.py
	mkdir -p $(@D)
	python3 scripts/spef_scale.py $(CHAN_RESULTS)/6_final.spef $@ $(EXTRACT_SCALE_$*)

$(TOP_SPEFS_RC): $(TOP_SPEF_DIR)/garfish_top_%.spef: $(TOP_BUILD)/final.def scripts/spef_scale.py
	mkdir -p $(@D)
	python3 scripts/spef_scale.py $(TOP_RESULTS)/6_final.spef $@ $(EXTRACT_SCALE_$*)

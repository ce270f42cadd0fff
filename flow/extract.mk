# EXTRACTION CORNERS
# Each level's routed layout is extracted with the kit's minimum, nominal and
# maximum rules. Slow timing reads max RC, fast reads min RC and typical
# reads nominal.
EXTRACT_RULES_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
EXTRACT_CORNERS   := min nom max

.PHONY: extract
extract: $(EXTRACT_CORNERS:%=$(CHAN_SPEF_DIR)/garfish_chan_%.spef) \
	$(EXTRACT_CORNERS:%=$(TOP_SPEF_DIR)/garfish_top_%.spef)

$(CHAN_SPEF_DIR)/garfish_chan_%.spef: $(CHAN_BUILD)/final.def flow/scripts/common_extract.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$(CHAN_RESULTS)/6_final.odb EXTRACT_RULES=$(EXTRACT_RULES_DIR)/ihp-sg13g2.$*.magic.rules \
		EXTRACT_SPEF=$@ $(PNR) -exit -no_splash -threads $(FLOW_THREADS) flow/scripts/common_extract.tcl \
		> $(@D)/extract_$*.log 2>&1 || { tail -5 $(@D)/extract_$*.log; exit 1; }

$(TOP_SPEF_DIR)/garfish_top_%.spef: $(TOP_BUILD)/final.def flow/scripts/common_extract.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb EXTRACT_RULES=$(EXTRACT_RULES_DIR)/ihp-sg13g2.$*.magic.rules \
		EXTRACT_SPEF=$@ $(PNR) -exit -no_splash -threads $(FLOW_THREADS) flow/scripts/common_extract.tcl \
		> $(@D)/extract_$*.log 2>&1 || { tail -5 $(@D)/extract_$*.log; exit 1; }

# RELEASE 1.4
# Release 1.4's sources (flow/release.mk), implemented afresh at both levels
# with spare cells, in build/spare. The partition's sources are release
# 1.3's. The flow's targets run in a make of their own with the level
# folders pointed there, as for release 1.3.
SPARE_BUILD     := build/spare
SPARE_CHAN      := $(SPARE_BUILD)/garfish_chan
SPARE_TOP       := $(SPARE_BUILD)/garfish_top
SPARE_TOP_WORK  := $(CURDIR)/$(SPARE_BUILD)/flowtop

.PHONY: spare-chan spare-top spare

# LEVELS
SPARE_CHAN_VIEWS ?= $(SPARE_CHAN)

SPARE_MAKE = $(MAKE) --no-print-directory CHAN_CONFIG=flow/garfish_chan/spare.mk \
	TOP_CONFIG=$(CURDIR)/flow/garfish_top/spare.mk CHAN_BUILD=$(SPARE_CHAN) CHAN_RTL="$(POWER_CHAN_RTL)" \
	TOP_BUILD=$(SPARE_TOP) TOP_WORK=$(SPARE_TOP_WORK) TOP_RTL="$(RELEASE_TOP_RTL)" \
	CHAN_VIEWS=$(SPARE_CHAN_VIEWS) FINISH_BUILD=$(SPARE_BUILD)/finish \
	CHECKS_BUILD=$(SPARE_BUILD)/checks LANES_BUILD=$(SPARE_BUILD)/lanes \
	EQUIV_BUILD=$(SPARE_BUILD)/equiv SCAN_BUILD=$(SPARE_BUILD)/scan \
	EQUIV_TOP_RTL="$(RELEASE_TOP_RTL) $(POWER_SRC)/rtl/garfish_chan.sv" \
	EARLY_CHAN_CONFIG=signoff/garfish_chan_spare.toml EARLY_TOP_CONFIG=signoff/garfish_top_spare.toml \
	EXTRACT_OPEN=1 EXTRACT_SCALE_max=1.12,1.0 EXTRACT_SCALE_min=0.88,1.0 \
	CHAN_EXTRA_HOOKS=flow/scripts/common_spares.tcl TOP_EXTRA_HOOKS=flow/scripts/common_spares.tcl

SPARE_CHAN_SPEFS := $(foreach rc,min nom max,$(SPARE_CHAN)/spef/garfish_chan_$(rc).spef)
SPARE_TOP_SPEFS  := $(foreach rc,min nom max,$(SPARE_TOP)/spef/garfish_top_$(rc).spef)

spare-chan-%: power-source
	$(SPARE_MAKE) chan-$*

spare-top-%: power-source release-source
	$(SPARE_MAKE) top-$*

# Any other target of the flow or of the own checks, on release 1.4: make
# spare-route-check, spare-flat-timing and so on.
spare-%: power-source release-source
	$(SPARE_MAKE) $*

spare-chan: power-source
	$(SPARE_MAKE) chan-final chan-gds chan-abstract $(SPARE_CHAN_SPEFS)

spare-top: spare-chan release-source
	$(SPARE_MAKE) top-final $(SPARE_TOP)/final.gds $(SPARE_TOP_SPEFS)

spare: spare-chan spare-top

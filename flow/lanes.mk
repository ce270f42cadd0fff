# LANE SKEW REPORT
# Flat timing from each lane's pads to its capture flops, on the views that
# the flat checks read, at the slow and the fast corner. The script runs
# both corners before it fails, so that both reports are written.
LANES_BUILD ?= build/lanes

.PHONY: lanes lanes-bad

lanes: flat-views
	@$(FLAT_ENV) FLAT_RUN="$(FLAT_RUN)" LANE_OUT=$(LANES_BUILD) scripts/lane_report.sh $(FLAT_CORNERS)

# The report must fail on a missing view and on a lane with a cut wire.
lanes-bad:
	MAKE="$(MAKE)" TOP_DEF=$(FLAT_TOP_DEF) scripts/lane_report_bad.sh

# LANE SKEW REPORT
# Flat timing from each lane's pads to its capture flops, on the placed
# views of both levels, at the slow and the fast corner. The script runs
# both corners before it fails, so that both reports are written.
LANES_BUILD := build/lanes
LANE_INPUTS = CHAN_DEF=build/garfish_chan/placed.def TOP_DEF=build/garfish_top/placed.def \
	CHAN_LEF=build/garfish_chan/garfish_chan.lef FLOW_HOME=$(FLOW_HOME) LANE_THREADS=$(FLOW_THREADS)

.PHONY: lanes lanes-bad

lanes:
	$(LANE_INPUTS) LANE_OUT=$(LANES_BUILD) scripts/lane_report.sh slow fast

# The report must fail on a missing view and on a lane with a cut wire.
lanes-bad:
	$(LANE_INPUTS) scripts/lane_report_bad.sh

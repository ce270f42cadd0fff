# SPARE CELL REPORT
# Each base level's spare groups on its routed layout: count by kind, area,
# and the largest distance from a register to a group, against the reach
# that the floorplan notes state. A copy without the group nearest the
# partition's worst register must fail.
SPARE_REPORT_BUILD := $(SPARE_BUILD)/spare_report
SPARE_CELL_LEF     := $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef
SPARE_CHAN_LIMITS  := --max-distance 270 --max-dense-distance 100 --dense-modules u_regs u_ctrl u_ring_node
SPARE_TOP_LIMITS   := --max-distance 220 --max-dense-distance 100 --dense-modules u_top_regs u_pulse_seq u_ring_node
SPARE_REPORT        = python3 scripts/spare_report.py

.PHONY: spare-report spare-report-bad

spare-report: $(SPARE_CHAN)/final.def $(SPARE_TOP)/final.def scripts/spare_report.py
	@mkdir -p $(SPARE_REPORT_BUILD)
	@status=0; \
	$(SPARE_REPORT) $(SPARE_CHAN)/final.def --lef $(SPARE_CELL_LEF) $(SPARE_CHAN_LIMITS) \
		> $(SPARE_REPORT_BUILD)/garfish_chan.txt || status=1; cat $(SPARE_REPORT_BUILD)/garfish_chan.txt; \
	$(SPARE_REPORT) $(SPARE_TOP)/final.def --lef $(SPARE_CELL_LEF) $(SPARE_TOP_LIMITS) \
		> $(SPARE_REPORT_BUILD)/garfish_top.txt || status=1; cat $(SPARE_REPORT_BUILD)/garfish_top.txt; \
	exit $$status

spare-report-bad: $(SPARE_CHAN)/final.def scripts/spare_report.py
	@mkdir -p $(SPARE_REPORT_BUILD)/bad
	@$(SPARE_REPORT) $(SPARE_CHAN)/final.def --lef $(SPARE_CELL_LEF) $(SPARE_CHAN_LIMITS) \
		> $(SPARE_REPORT_BUILD)/bad/full.txt || { cat $(SPARE_REPORT_BUILD)/bad/full.txt; \
		echo "the full layout fails already, so a removed group shows nothing"; exit 1; }
	@group=$$(sed -n 's/^registers: .* to spare_g\([0-9]*\)$$/\1/p' $(SPARE_REPORT_BUILD)/bad/full.txt); \
	[ -n "$$group" ] || { echo "no worst register in $(SPARE_REPORT_BUILD)/bad/full.txt"; exit 1; }; \
	$(SPARE_REPORT) $(SPARE_CHAN)/final.def --lef $(SPARE_CELL_LEF) $(SPARE_CHAN_LIMITS) --remove-group $$group \
		> $(SPARE_REPORT_BUILD)/bad/removed.txt; status=$$?; \
	if [ $$status -eq 0 ]; then echo "the check passed with group $$group removed"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL " $(SPARE_REPORT_BUILD)/bad/removed.txt; then \
		cat $(SPARE_REPORT_BUILD)/bad/removed.txt; echo "the check stopped with group $$group removed but failed no limit"; exit 1; fi; \
	grep "^FAIL " $(SPARE_REPORT_BUILD)/bad/removed.txt; \
	echo "the check fails with group $$group removed, as it should"

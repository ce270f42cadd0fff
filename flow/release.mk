# RELEASE 1.4
# Release 1.3's sources with the write refusal (eco/release_1_4.patch) and
# the trigger and lane enable crossings (release/release_1_4_crossings.patch),
# built with spare cells by the make of flow/spare.mk. The partition's
# sources are release 1.3's, which release 1.4 leaves as they are.
RELEASE_BUILD     := build/release
RELEASE_SRC       := $(RELEASE_BUILD)/src
RELEASE_PATCHFILE := release/release_1_4_crossings.patch
RELEASE_TOP_RTL   := $(addprefix $(RELEASE_SRC)/,$(TOP_RTL))

.PHONY: release-source

release-source: $(RELEASE_SRC)/patched

$(RELEASE_SRC)/patched: $(WRITES_SRC)/patched $(RELEASE_PATCHFILE)
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)
	cp -r $(WRITES_SRC)/rtl $(WRITES_SRC)/model $(WRITES_SRC)/tb $(RELEASE_SRC)/
	patch -p1 -d $(RELEASE_SRC) --no-backup-if-mismatch < $(RELEASE_PATCHFILE)
	touch $@

# HAND-OFF
# Release 1.4's views: the spare build's top and partition, with the top's
# lane reports.
RELEASE_HANDOFF = $(SPARE_MAKE) HANDOFF_TOP_MAKE="make spare-top" HANDOFF_CHAN_MAKE="make spare-chan" \
	HANDOFF_LANES_MAKE="make spare-lanes"

.PHONY: handoff handoff-bad

handoff: spare-top
	$(RELEASE_HANDOFF) handoff-views

handoff-bad: spare-top
	$(RELEASE_HANDOFF) handoff-views-bad

# GRID CURRENT DENSITY
# Both levels' sign-off runs against the technology LEF's limits, and the
# failing copy on the partition's.
RELEASE_CURRENT = $(MAKE) --no-print-directory CURRENT_CHAN_LEF=$(SPARE_CHAN)/garfish_chan.lef

.PHONY: release-current-density

release-current-density:
	status=0; \
	for run in garfish_chan_spare garfish_top_spare; do \
		$(RELEASE_CURRENT) current-density CURRENT_RUN=build/signoff/$$run || status=1; \
	done; \
	$(RELEASE_CURRENT) current-density-bad CURRENT_RUN=build/signoff/garfish_chan_spare || status=1; \
	exit $$status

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

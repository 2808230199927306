# ============================================================================
# eco.mk  ECO 1 on release 1.0: patched copy, slice and top ECOs
# ============================================================================
# Release 1.0's sources stay as they are. The ECO's RTL, model and testbench
# are the release's files with the patches of eco/ applied, in a copy under
# $(ECO_SRC) that the ECO's sign-off configurations read.

.PHONY: eco eco-src

ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := rtl tb model tests/cases

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(ECO_SRC)/inputs.sha: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/patched

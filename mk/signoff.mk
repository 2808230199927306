# ============================================================================
# signoff.mk  Whole sign-off of both levels, and the hand-off views
# ============================================================================

.PHONY: layout-all own-checks handoff-top power-sources

# The top's run reads eight slices flat in its layout checks, so it gets
# fewer jobs than the slice's to stay within the machine's memory.
SIGNOFF_JOBS_SLICE ?= 8
SIGNOFF_JOBS_TOP   ?= 3

# The project's own checks, which the sign-off command does not make.
OWN_CHECKS         := check-floorplan check-top-floorplan scan-shift-slice scan-shift-top \
                      reset-x-rtl reset-x-netlist flat-timing latency-netlist

# ----------------------------------------------------------------------------
# Both levels to GDS
# ----------------------------------------------------------------------------
# Each level is its own make call, so that the top's choice of slice views
# sees the routed slice.

layout-all:
	$(MAKE) --no-print-directory route-slice gds-slice timing-slice
	$(MAKE) --no-print-directory abstract-slice ABSTRACT_STAGE=11_final
	$(MAKE) --no-print-directory route-top gds-top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one fails, and the target fails when
# any did. The slice's run comes first, because the top's levels check reads
# its verdict.

signoff: layout-all
	@failed=""; \
	signoff run signoff/qsf_slice.toml -j $(SIGNOFF_JOBS_SLICE) || failed="$$failed qsf_slice"; \
	signoff run signoff/qsf_top.toml -j $(SIGNOFF_JOBS_TOP) || failed="$$failed qsf_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_TOP        := $(BUILD)/handoff/qsf_top

handoff-top: $(TOP_FINAL).gds
	rm -rf $(HANDOFF_TOP) && mkdir -p $(HANDOFF_TOP)
	cp $(TOP_FINAL).v $(HANDOFF_TOP)/qsf_top.v
	cp $(TOP_FINAL).gds $(HANDOFF_TOP)/qsf_top.gds
	cp $(TOP_FINAL).def $(HANDOFF_TOP)/qsf_top.def
	for corner in ss ff tt; do cp $(TOP_FINAL).spef $(HANDOFF_TOP)/qsf_top_$$corner.spef; done
	cp constraints/qsf_top.sdc constraints/qsf_top_shift.sdc pins/qsf_top.pins pins/qsf_slice.pins $(HANDOFF_TOP)/
	cd $(HANDOFF_TOP) && sha256sum * > SHA256SUMS

handoff: handoff-slice handoff-top

# ----------------------------------------------------------------------------
# Supply feed points of the top
# ----------------------------------------------------------------------------
# Prints the [power] sources of signoff/qsf_top.toml from the routed top.

power-sources: $(TOP_FINAL).odb
	python3 scripts/power_sources.py --def $(TOP_FINAL).def

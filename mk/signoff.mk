# ============================================================================
# signoff.mk  Whole sign-off of both levels, and the hand-off views
# ============================================================================

.PHONY: layout-slice layout-top layout-all own-checks power-sources abstract-top \
        check-top-views check-top-views-cases slvt-share

# Jobs of each sign-off run, from the measured memory of their checks
# (run record signoff-m1): the slice's run goes beside the top's layout, and
# the top's beside the project's own checks, which take a few minutes. The
# top's DRC windows take about 0.4 GB each and its heaviest check, the clock
# tree's, 16 GB at eight jobs, so twelve leave the machine room.
SIGNOFF_JOBS_SLICE ?= 6
SIGNOFF_JOBS_TOP   ?= 12
SIGNOFF_FLAGS      ?=
SIGNOFF_LOGS       := $(BUILD)/signoff_logs

# The project's own checks, which the sign-off command does not make. Flat
# timing reads the netlists and SPEF of both levels' sign-off runs, so it
# goes after the top's run; the rest go beside it.
OWN_CHECKS_BESIDE  := check-floorplan check-top-floorplan scan-shift-slice scan-shift-top \
                      reset-x-rtl reset-x-netlist latency-netlist check-top-views-cases \
                      check-slice-views-cases slvt-share bench-wide
OWN_CHECKS_AFTER   := flat-timing
OWN_CHECKS         := $(OWN_CHECKS_BESIDE) $(OWN_CHECKS_AFTER)

# ----------------------------------------------------------------------------
# Both levels to GDS
# ----------------------------------------------------------------------------
# Each level is its own make call, so that the top's choice of slice views
# sees the routed slice.

layout-slice:
	$(MAKE) --no-print-directory route-slice gds-slice timing-slice
	$(MAKE) --no-print-directory abstract-slice ABSTRACT_STAGE=11_final

layout-top:
	$(MAKE) --no-print-directory route-top gds-top

layout-all: layout-slice
	$(MAKE) --no-print-directory layout-top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one fails, and the target fails when
# any did. The slice's run goes beside the top's layout, which needs only
# the slice's views. The top's run starts once the slice's has ended, since
# its levels check reads the slice's verdict, and the project's own checks
# go beside it, but for flat timing, which reads both runs' outputs and goes
# last. Each run's output goes to its own log, and the run monitor writes
# each run's time and memory by check beside it.

SIGNOFF_RUN         = python3 scripts/run_monitor.py --out $(BUILD)/signoff/$(1) \
                      --table $(SIGNOFF_LOGS)/$(1)_monitor.txt -- \
                      signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1) -j $(2) $(SIGNOFF_FLAGS)

# signoff_levels SLICE RUN, TOP RUN, TOP LAYOUT, LOG SUFFIX, CHECKS BESIDE,
# CHECKS AFTER, CHECK VARIABLES
define signoff_levels
	@mkdir -p $(SIGNOFF_LOGS); failed=""; start=$$(date +%s); \
	$(call SIGNOFF_RUN,$(1),$(SIGNOFF_JOBS_SLICE)) > $(SIGNOFF_LOGS)/$(1).log 2>&1 & slice=$$!; \
	: > $(SIGNOFF_LOGS)/layout_top$(4).log; \
	for target in $(3); do \
	    $(MAKE) --no-print-directory $$target >> $(SIGNOFF_LOGS)/layout_top$(4).log 2>&1 \
	        || { failed="$$failed $$target"; break; }; \
	done; \
	wait $$slice || failed="$$failed $(1)"; \
	tail -n 1 $(SIGNOFF_LOGS)/$(1).log; \
	$(call SIGNOFF_RUN,$(2),$(SIGNOFF_JOBS_TOP)) > $(SIGNOFF_LOGS)/$(2).log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(5)" $(7) \
	    > $(SIGNOFF_LOGS)/own_checks$(4).log 2>&1 || failed="$$failed own-checks"; \
	wait $$top || failed="$$failed $(2)"; \
	tail -n 1 $(SIGNOFF_LOGS)/$(2).log; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(6)" $(7) \
	    > $(SIGNOFF_LOGS)/own_checks_after$(4).log 2>&1 || failed="$$failed own-checks-after"; \
	tail -n 1 $(SIGNOFF_LOGS)/own_checks$(4).log; tail -n 1 $(SIGNOFF_LOGS)/own_checks_after$(4).log; \
	echo "make $@: $$(( ($$(date +%s) - start) / 60 )) minutes after the slice's layout"; \
	if [ -n "$$failed" ]; then echo "make $@: failed:$$failed"; exit 1; fi; \
	echo "make $@: every level and check passed"
endef

# Both levels are laid out from the RTL; the slice's run goes beside the
# top's layout.
signoff: layout-slice
	$(call signoff_levels,qsf_slice,qsf_top,layout-top,,$(OWN_CHECKS_BESIDE),$(OWN_CHECKS_AFTER),)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# ----------------------------------------------------------------------------
# Top abstract and timing views
# ----------------------------------------------------------------------------
# The routed top is taken as it stands, since a prerequisite on its database
# would redo the whole layout after any change to its settings. Each corner
# is written in a session of its own.

TOP_VIEWS          := $(TOP_DIR)/views

$(TOP_VIEWS)/inputs.sha: FORCE
	@test -f $(TOP_FINAL).odb -a -f $(TOP_FINAL).spef || { echo "no routed top in $(TOP_DIR)"; exit 1; }
	$(call content_stamp,$(TOP_FINAL).odb $(TOP_FINAL).spef $(TOP_SETUP) \
	    $(TOP_SLICE_VIEWS)/qsf_slice_tt.lib flow/stages/top_abstract.tcl,)

$(TOP_VIEWS)/qsf_top.lef: $(TOP_VIEWS)/inputs.sha
	@mkdir -p $(TOP_DIR)/logs
	@for corner in SS FF TT; do \
	    start=$$(date +%s); \
	    $(TOP_STAGE_ENV) FLOW_CORNER=$$corner $(PNR_RUN) flow/stages/top_abstract.tcl \
	        > $(TOP_DIR)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -n 30 $(TOP_DIR)/logs/abstract_$$corner.log; rm -f $@; exit 1; }; \
	    echo "top views, $$corner: $$(( $$(date +%s) - start )) s"; \
	done

abstract-top: $(TOP_VIEWS)/qsf_top.lef

# ----------------------------------------------------------------------------
# Check of the top views
# ----------------------------------------------------------------------------
# Each damaged case must be refused with exit code 1. The cases are sed
# scripts applied to the views as written, so they follow the layout. The
# views of another layout, such as the ECO's, are checked as they stand.

TOP_VIEW_DIR       ?= $(TOP_VIEWS)
TOP_VIEW_NETLIST   ?= $(TOP_FINAL).v
TOP_VIEW_FILES      = --lef $(TOP_VIEW_DIR)/qsf_top.lef --ss $(TOP_VIEW_DIR)/qsf_top_ss.lib \
                      --ff $(TOP_VIEW_DIR)/qsf_top_ff.lib --tt $(TOP_VIEW_DIR)/qsf_top_tt.lib
TOP_VIEW_CHECK      = python3 scripts/check_views.py --netlist $(TOP_VIEW_NETLIST) --settings flow/qsf_top/setup.tcl

check-top-views: $(TOP_VIEW_DIR)/qsf_top.lef
	$(TOP_VIEW_CHECK) $(TOP_VIEW_FILES)

check-top-views-cases: check-top-views
	@for case in tests/cases/topviews_dropped_pin.sed tests/cases/topviews_grown_die.sed \
	            tests/cases/topviews_swapped_pins.sed; do \
	    echo "$$case"; \
	    $(call refused,$(TOP_VIEW_CHECK) $(TOP_VIEW_FILES) --lef <(sed -f $$case $(TOP_VIEW_DIR)/qsf_top.lef)); \
	done
	@echo tests/cases/topviews_lib_dropped_pin.sed
	$(call refused,$(TOP_VIEW_CHECK) $(TOP_VIEW_FILES) \
	    --tt <(sed -f tests/cases/topviews_lib_dropped_pin.sed $(TOP_VIEW_DIR)/qsf_top_tt.lib))
	@echo tests/cases/topviews_slow_as_fast.sed
	$(call refused,$(TOP_VIEW_CHECK) $(TOP_VIEW_FILES) \
	    --ff <(sed -f tests/cases/topviews_slow_as_fast.sed $(TOP_VIEW_DIR)/qsf_top_ss.lib))

# ----------------------------------------------------------------------------
# Threshold mix of the routed netlists
# ----------------------------------------------------------------------------
# At most 28% SLVT cells at each level, counted on the netlists that are
# signed off. The top counts its own cells alone, since the slices are
# macros in its netlist.

SLVT_REPORT        := $(BUILD)/checks/slvt_share.txt

slvt-share: $(SLICE_FINAL).v $(TOP_FINAL).v
	@mkdir -p $(dir $(SLVT_REPORT)); : > $(SLVT_REPORT)
	@for level in $^; do \
	    printf '%-32s ' $$level | tee -a $(SLVT_REPORT); \
	    python3 scripts/slvt_share.py $$level | tee -a $(SLVT_REPORT); \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Supply feed points of the top
# ----------------------------------------------------------------------------
# Prints the [power] sources of signoff/qsf_top.toml from the routed top.

power-sources: $(TOP_FINAL).odb
	python3 scripts/power_sources.py --def $(TOP_FINAL).def

# ============================================================================
# handoff.mk  Hand-off files of both levels for chip integration
# ============================================================================

.PHONY: handoff handoff-files handoff-files-slice handoff-files-top slice-views-routed \
        check-slice-views check-slice-views-cases

HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_MODES      := func shift
HANDOFF_CORNERS    := ss tt ff

# ----------------------------------------------------------------------------
# Layouts handed off
# ----------------------------------------------------------------------------
# The routed layouts of the flow.

HANDOFF_SLICE       = $(SLICE_FINAL)
HANDOFF_TOP         = $(TOP_FINAL)
HANDOFF_SLICE_VIEWS = $(SLICE_VIEWS)
HANDOFF_TOP_VIEWS   = $(TOP_VIEWS)
HANDOFF_WORK        = $(BUILD)
HANDOFF_SLICE_ENV   = $(SLICE_STAGE_ENV)
HANDOFF_TOP_ENV     = $(TOP_STAGE_ENV)
HANDOFF_SLICE_LOGS  = $(SLICE_DIR)/logs
HANDOFF_TOP_LOGS    = $(TOP_DIR)/logs
HANDOFF_CHECK_VARS  =

# ----------------------------------------------------------------------------
# Whole hand-off
# ----------------------------------------------------------------------------
# Both levels are laid out first, each in its own make call as for sign-off,
# and the files are then taken from the layouts as they stand.

handoff:
	$(MAKE) --no-print-directory layout-all
	$(MAKE) --no-print-directory handoff-files

handoff-files:
	$(MAKE) --no-print-directory handoff-files-slice
	$(MAKE) --no-print-directory handoff-files-top

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

# handoff_sdc ENVIRONMENT, LOG FOLDER, OUT PREFIX: each mode's constraints as
# the timer holds them on the routed block. The written file is read back in
# a session of its own and must give the same worst setup and hold slack.
define handoff_sdc
	@mkdir -p $(2)
	@for mode in $(HANDOFF_MODES); do \
	    for pass in 0 1; do \
	        log=$(2)/handoff_sdc_$${mode}_$$pass.log; \
	        $(1) FLOW_MODE=$$mode FLOW_OUT=$(3)_$$mode.sdc FLOW_READBACK=$$pass \
	            $(PNR_RUN) flow/stages/handoff_sdc.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	    done; \
	    written=$$(grep '^handoff_sdc ' $(2)/handoff_sdc_$${mode}_0.log); \
	    read=$$(grep '^handoff_sdc ' $(2)/handoff_sdc_$${mode}_1.log); \
	    echo "$$written (read back: $${read#*: })"; \
	    test -n "$$written" -a "$$written" = "$$read" \
	        || { echo "handoff: $(3)_$$mode.sdc does not time the block as the committed SDC does"; exit 1; }; \
	done
endef

# The kit has one set of extraction rules, so each corner gets the same SPEF.
# handoff_spef SPEF, OUT PREFIX
define handoff_spef
	@for corner in $(HANDOFF_CORNERS); do cp $(1) $(2)_$$corner.spef; done
endef

# handoff_sums FOLDER: checksums of every file, then the folder replaces the
# last hand-off of its level
define handoff_sums
	cd $(1).new && files=$$(ls) && sha256sum $$files > SHA256SUMS
	rm -rf $(1) && mv $(1).new $(1)
	@echo "handoff: $(1), $$(($$(wc -l < $(1)/SHA256SUMS))) files"
endef

# ----------------------------------------------------------------------------
# Routed slice views
# ----------------------------------------------------------------------------
# The routed slice is taken as it stands (-o), since a prerequisite on its
# database would redo the whole layout after any change to its settings.

slice-views-routed:
	@test -f $(SLICE_FINAL).odb -a -f $(SLICE_FINAL).spef -a -f $(SLICE_FINAL).v \
	    || { echo "no routed slice in $(SLICE_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory abstract-slice ABSTRACT_STAGE=11_final -o $(SLICE_FINAL).odb
	@grep -qx 11_final $(SLICE_VIEWS)/inputs.sha.stage \
	    || { echo "slice views in $(SLICE_VIEWS) are not of 11_final"; exit 1; }

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

HANDOFF_SLICE_DIR  := $(HANDOFF_DIR)/qsf_slice
HANDOFF_SLICE_NEW  := $(HANDOFF_SLICE_DIR).new

handoff-files-slice:
	$(MAKE) --no-print-directory check-slice-views $(HANDOFF_CHECK_VARS)
	$(MAKE) --no-print-directory gds-slice -o $(SLICE_FINAL).odb
	rm -rf $(HANDOFF_SLICE_NEW) && mkdir -p $(HANDOFF_SLICE_NEW)
	$(call handoff_sdc,$(HANDOFF_SLICE_ENV),$(HANDOFF_SLICE_LOGS),$(HANDOFF_SLICE_NEW)/qsf_slice)
	cp $(HANDOFF_SLICE_VIEWS)/qsf_slice.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/qsf_slice_$(corner).lib) $(HANDOFF_SLICE_NEW)/
	cp $(HANDOFF_SLICE).v $(HANDOFF_SLICE_NEW)/qsf_slice.v
	cp $(HANDOFF_SLICE).gds $(HANDOFF_SLICE_NEW)/qsf_slice.gds
	cp pins/qsf_slice.pins $(HANDOFF_SLICE_NEW)/
	$(call handoff_spef,$(HANDOFF_SLICE).spef,$(HANDOFF_SLICE_NEW)/qsf_slice)
	$(call handoff_sums,$(HANDOFF_SLICE_DIR))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top's GDS is merged with the slice's GDS of the hand-off, and the
# latency run reads the routed netlists of both levels. The scan trace
# gives the chains as the netlists hold them.

HANDOFF_TOP_DIR    := $(HANDOFF_DIR)/qsf_top
HANDOFF_TOP_NEW    := $(HANDOFF_TOP_DIR).new
HANDOFF_LATENCY     = $(HANDOFF_WORK)/latency/handoff.log
HANDOFF_SCAN        = $(HANDOFF_WORK)/scan/handoff

handoff-files-top:
	@test -f $(HANDOFF_TOP).odb -a -f $(HANDOFF_TOP).spef -a -f $(HANDOFF_TOP).v \
	    || { echo "no routed top at $(HANDOFF_TOP)"; exit 1; }
	$(MAKE) --no-print-directory slice-views-routed
	$(MAKE) --no-print-directory check-top-views
	$(MAKE) --no-print-directory gds-slice gds-top -o $(SLICE_FINAL).odb -o $(TOP_FINAL).odb
	rm -rf $(HANDOFF_SCAN) && mkdir -p $(HANDOFF_SCAN)
	python3 scripts/scan_chains.py trace $(HANDOFF_TOP).v --block qsf_slice=$(HANDOFF_SLICE).v \
	    --out $(HANDOFF_SCAN) > $(HANDOFF_SCAN).log 2>&1 || { tail -n 10 $(HANDOFF_SCAN).log; exit 1; }
	@mkdir -p $(dir $(HANDOFF_LATENCY))
	$(MAKE) --no-print-directory latency-netlist $(HANDOFF_CHECK_VARS) LATENCY_TOP=$(HANDOFF_TOP).v \
	    LATENCY_SLICE=$(HANDOFF_SLICE).v LATENCY_LOG=$(HANDOFF_LATENCY)
	rm -rf $(HANDOFF_TOP_NEW) && mkdir -p $(HANDOFF_TOP_NEW)
	$(call handoff_sdc,$(HANDOFF_TOP_ENV),$(HANDOFF_TOP_LOGS),$(HANDOFF_TOP_NEW)/qsf_top)
	cp $(HANDOFF_TOP_VIEWS)/qsf_top.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/qsf_top_$(corner).lib) $(HANDOFF_TOP_NEW)/
	cp $(HANDOFF_TOP).v $(HANDOFF_TOP_NEW)/qsf_top.v
	cp $(HANDOFF_TOP).gds $(HANDOFF_TOP_NEW)/qsf_top.gds
	cp pins/qsf_top.pins $(HANDOFF_TOP_NEW)/
	cp $(HANDOFF_LATENCY:.log=.summary) $(HANDOFF_TOP_NEW)/qsf_top_latency.txt
	cp $(HANDOFF_LATENCY) $(HANDOFF_TOP_NEW)/qsf_top_latency.log
	cp $(HANDOFF_SCAN)/chains.txt $(HANDOFF_TOP_NEW)/qsf_top_scan_chains.txt
	$(call handoff_spef,$(HANDOFF_TOP).spef,$(HANDOFF_TOP_NEW)/qsf_top)
	$(call handoff_sums,$(HANDOFF_TOP_DIR))

# ----------------------------------------------------------------------------
# Check of the slice views
# ----------------------------------------------------------------------------
# The views are held to the routed netlist, the frozen outline and the pin
# file of the slice's settings.

# (SLICE_VIEW_FIRST names their LEF in place of the views' rewrite).

SLICE_VIEW_DIR       ?= $(SLICE_VIEWS)
SLICE_VIEW_NETLIST   ?= $(SLICE_FINAL).v
SLICE_VIEW_FIRST     ?= slice-views-routed
SLICE_VIEW_CASES_DIR ?= $(SLICE_VIEW_DIR)/cases
SLICE_VIEW_FILES      = --lef $(SLICE_VIEW_DIR)/qsf_slice.lef --ss $(SLICE_VIEW_DIR)/qsf_slice_ss.lib \
                        --ff $(SLICE_VIEW_DIR)/qsf_slice_ff.lib --tt $(SLICE_VIEW_DIR)/qsf_slice_tt.lib
SLICE_VIEW_CHECK      = python3 scripts/check_views.py --cell qsf_slice --netlist $(SLICE_VIEW_NETLIST) \
                        --settings flow/qsf_slice/setup.tcl

check-slice-views: $(SLICE_VIEW_FIRST)
	$(SLICE_VIEW_CHECK) $(SLICE_VIEW_FILES)

# Each case is NAME:VIEW:OPTION:LINE. The sed script tests/cases/NAME.sed is
# applied to the written VIEW (lef, or ss, ff or tt), the result replaces the
# view of OPTION, and the check must end with exit 1 and print LINE, so that
# each case fails for its own reason. Every sliceviews case file must be
# listed here.
define SLICE_VIEW_CASES
sliceviews_dropped_pin:lef:lef:FAIL  LEF: a PIN for each of the 205 ports
sliceviews_grown_outline:lef:lef:FAIL  LEF: SIZE 130.464 BY 190.08
sliceviews_swapped_pins:lef:lef:FAIL  LEF: pins in the pin file's order
sliceviews_lib_dropped_pin:tt:tt:FAIL  tt: a pin for each of the 205 ports
sliceviews_slow_as_fast:ss:ff:FAIL  ff: every clock-to-output faster than ss
sliceviews_no_insertion:ff:ff:FAIL  ff: clock tree delays of core_clk, ring_clk
endef
export SLICE_VIEW_CASES

check-slice-views-cases: check-slice-views
	@mkdir -p $(SLICE_VIEW_CASES_DIR)
	@failed=0; \
	for file in tests/cases/sliceviews_*.sed; do \
	    name=$$(basename $$file .sed); \
	    grep -q "^$$name:" <<< "$$SLICE_VIEW_CASES" || { echo "UNLISTED  $$file"; failed=1; }; \
	done; \
	while IFS=: read -r name view option line; do \
	    case $$view in lef) written=$(SLICE_VIEW_DIR)/qsf_slice.lef ;; *) written=$(SLICE_VIEW_DIR)/qsf_slice_$$view.lib ;; esac; \
	    log=$(SLICE_VIEW_CASES_DIR)/$$name.log; \
	    status=0; \
	    $(SLICE_VIEW_CHECK) $(SLICE_VIEW_FILES) --$$option <(sed -f tests/cases/$$name.sed $$written) \
	        > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 1 ] && grep -qF "$$line" $$log; then \
	        echo "refused   $$name: $$(grep -F "$$line" $$log | head -n 1)"; \
	    else \
	        echo "ACCEPTED  $$name: exit $$status, no line '$$line' in $$log"; failed=1; \
	    fi; \
	done <<< "$$SLICE_VIEW_CASES"; \
	test $$failed -eq 0

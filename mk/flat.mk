# ============================================================================
# flat.mk  Flat timing of the top with its slices, and port budgets
# ============================================================================
# Reads the routed netlists and SPEFs of both levels and writes nothing
# into the layout's folders. The layout's files are plain prerequisites
# without rules, so a missing one stops the run.

.PHONY: flat-timing flat-timing-cases

FLAT_DIR            ?= $(BUILD)/flat
FLAT_TOP_DIR        ?= $(BUILD)/flow/qsf_top
FLAT_SLICE_DIR      ?= $(BUILD)/flow/qsf_slice
FLAT_SIGNOFF_TOP    ?= $(BUILD)/signoff/qsf_top
FLAT_SIGNOFF_SLICE  ?= $(BUILD)/signoff/qsf_slice
FLAT_RUNS           := func:SS func:FF shift:SS shift:FF
FLAT_SDC_func       := constraints/qsf_top.sdc
FLAT_SDC_shift      := constraints/qsf_top_shift.sdc
FLAT_SLICE_SDC_func := constraints/qsf_slice.sdc
FLAT_SLICE_SDC_shift:= constraints/qsf_slice_shift.sdc

# Flat timing reads what sign-off read and extracted: each level's netlist
# from its run's layout folder, and each corner's SPEF from its parasitics
# folder. FLAT_FROM=flow takes the flow's files instead, with one extraction
# for every corner, for work between sign-off runs. FLAT_STAGE=9_global_route
# (with FLAT_FROM=flow) is for development only: the top's netlist of that
# stage with its wires estimated from the global routes. The ECO's levels
# are read by pointing the folders and runs at them, with stage 12_eco.
FLAT_FROM           ?= signoff
FLAT_STAGE          ?= 11_final
FLAT_SLICE_STAGE    ?= 11_final
FLAT_EXTRACTED      := 11_final 12_eco
FLAT_TOP_DB         ?= $(FLAT_TOP_DIR)/$(FLAT_STAGE).odb
ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_NETLIST    ?= $(FLAT_SIGNOFF_TOP)/layout/final.v
FLAT_TOP_DEF        ?= $(FLAT_SIGNOFF_TOP)/layout/final.def
FLAT_TOP_SPEF_AT    ?= $(FLAT_SIGNOFF_TOP)/parasitics/CORNER.spef
FLAT_SLICE_NETLIST  ?= $(FLAT_SIGNOFF_SLICE)/layout/final.v
FLAT_SLICE_SPEF_AT  ?= $(FLAT_SIGNOFF_SLICE)/parasitics/CORNER.spef
else
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_DIR)/$(FLAT_STAGE).v
FLAT_TOP_DEF        ?= $(FLAT_TOP_DIR)/$(FLAT_STAGE).def
FLAT_TOP_SPEF_AT    ?= $(if $(filter $(FLAT_EXTRACTED),$(FLAT_STAGE)),$(FLAT_TOP_DIR)/$(FLAT_STAGE).spef,$(FLAT_DIR)/top_estimate.spef)
FLAT_SLICE_NETLIST  ?= $(FLAT_SLICE_DIR)/$(FLAT_SLICE_STAGE).v
FLAT_SLICE_SPEF_AT  ?= $(FLAT_SLICE_DIR)/$(FLAT_SLICE_STAGE).spef
endif
FLAT_TOP_SPEF       ?= $(subst CORNER,SS,$(FLAT_TOP_SPEF_AT))
FLAT_SLICE_SPEF     ?= $(subst CORNER,SS,$(FLAT_SLICE_SPEF_AT))
FLAT_SPEFS           = $(sort $(foreach corner,SS FF,$(subst CORNER,$(corner),$(FLAT_TOP_SPEF_AT) $(FLAT_SLICE_SPEF_AT))))
FLAT_SLICE_SIGNOFF  ?= $(FLAT_SIGNOFF_SLICE)/report.json
FLAT_SLICE_DEF      ?= $(FLAT_SLICE_DIR)/$(FLAT_SLICE_STAGE).def
FLAT_SLICE_REPORTS  ?= $(FLAT_SLICE_DIR)/reports

FLAT_INPUTS          = $(FLAT_TOP_NETLIST) $(FLAT_TOP_DEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)

FLAT_ENV             = FLOW_BLOCK=qsf_top FLOW_THREADS=$(THREADS) SLICE_VIEWS=$(FLAT_SLICE_DIR)/views \
                       FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST)

# flat_run FOLDER, MODE, CORNER, SDC, TOP SPEF, SLICE SPEF: one session
flat_run             = mkdir -p $(1)/logs; $(FLAT_ENV) FLOW_DIR=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
                       FLAT_SDC=$(4) FLAT_TOP_SPEF=$(5) FLAT_SLICE_SPEF=$(6) \
                       $(PNR_RUN) flow/flat/flat_timing.tcl > $(1)/logs/$(2)_$(3).log 2>&1

# ----------------------------------------------------------------------------
# Development estimate of the top's wires
# ----------------------------------------------------------------------------
# The database is checked by hand, not named as a prerequisite, so that make
# never reaches for the layout stages.

$(FLAT_DIR)/top_estimate.spef: $(FLAT_TOP_NETLIST)
	@test -f $(FLAT_TOP_DB) || { echo "$(FLAT_TOP_DB) is missing"; exit 1; }
	@mkdir -p $(FLAT_DIR)/logs
	FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_SPEF=$@.new \
	    $(PNR_RUN) flow/flat/estimate_top.tcl > $(FLAT_DIR)/logs/top_estimate.log 2>&1 \
	    || { tail -n 20 $(FLAT_DIR)/logs/top_estimate.log; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Slice budgets
# ----------------------------------------------------------------------------

$(FLAT_DIR)/slice_budgets_%.sdc: $(FLAT_SLICE_NETLIST) FORCE
	@mkdir -p $(FLAT_DIR)/logs
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SDC=$(FLAT_SLICE_SDC_$*) FLAT_BUDGETS=$@ \
	    $(PNR_RUN) flow/flat/slice_budgets.tcl > $(FLAT_DIR)/logs/slice_budgets_$*.log 2>&1 \
	    || { tail -n 20 $(FLAT_DIR)/logs/slice_budgets_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Flat timing and budget table
# ----------------------------------------------------------------------------
# Every mode and corner runs even when one fails, then the table is made;
# any failure fails the target.

FLAT_REDUCE = python3 scripts/port_budgets.py --runs $(FLAT_RUNS) --def $(FLAT_TOP_DEF) \
              --budgets func=$(FLAT_DIR)/slice_budgets_func.sdc shift=$(FLAT_DIR)/slice_budgets_shift.sdc \
              --slice-reports $(FLAT_SLICE_REPORTS) --slice-stage $(FLAT_SLICE_STAGE) --slice-signoff $(FLAT_SLICE_SIGNOFF) \
              --slice-def $(FLAT_SLICE_DEF)

flat-timing: $(FLAT_INPUTS) $(FLAT_SPEFS) $(FLAT_DIR)/slice_budgets_func.sdc $(FLAT_DIR)/slice_budgets_shift.sdc
	@status=0; \
	for run in $(FLAT_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; sdc=$(FLAT_SDC_func); \
	    if [ $$mode = shift ]; then sdc=$(FLAT_SDC_shift); fi; \
	    top_spef=$(FLAT_TOP_SPEF_AT); top_spef=$${top_spef//CORNER/$$corner}; \
	    slice_spef=$(FLAT_SLICE_SPEF_AT); slice_spef=$${slice_spef//CORNER/$$corner}; \
	    echo "flat timing $$mode $$corner: $$top_spef, $$slice_spef"; \
	    $(call flat_run,$(FLAT_DIR),$${mode},$${corner},$$sdc,$$top_spef,$$slice_spef) \
	        || { status=1; tail -n 3 $(FLAT_DIR)/logs/$${mode}_$$corner.log; }; \
	done; \
	$(FLAT_REDUCE) --reports $(FLAT_DIR)/reports --out $(FLAT_DIR)/budgets.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Refused inputs
# ----------------------------------------------------------------------------
# A core_clk period of 555 ps must give negative slack and exit 1. A missing
# slice SPEF must stop the session and a truncated one leave nets without
# parasitics. Slice budgets of 100 ps must fail the table against a normal
# run, and the target must refuse a missing routed SPEF before any session.

FLAT_CASES := $(FLAT_DIR)/cases

flat-timing-cases: $(FLAT_INPUTS) $(FLAT_TOP_SPEF)
	@rm -rf $(FLAT_CASES) && mkdir -p $(FLAT_CASES)
	@echo "short core_clk period"
	$(call refused,$(call flat_run,$(FLAT_CASES)/short,func,SS,tests/cases/flat_short_period.sdc,$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF)))
	grep -q '^result  *fail' $(FLAT_CASES)/short/reports/func_ss.txt
	grep -q '^setup_wns  *-' $(FLAT_CASES)/short/reports/func_ss.txt
	@echo "missing slice SPEF"
	$(call refused,$(call flat_run,$(FLAT_CASES)/missing,func,SS,$(FLAT_SDC_func),$(FLAT_TOP_SPEF),$(FLAT_CASES)/absent.spef))
	test ! -e $(FLAT_CASES)/missing/reports/func_ss.txt
	grep -q 'absent.spef is missing' $(FLAT_CASES)/missing/logs/func_SS.log
	@echo "truncated slice SPEF"
	awk '/^\*D_NET/ { nets++ } nets <= 100' $(FLAT_SLICE_SPEF) > $(FLAT_CASES)/truncated.spef
	$(call refused,$(call flat_run,$(FLAT_CASES)/truncated,func,SS,$(FLAT_SDC_func),$(FLAT_TOP_SPEF),$(FLAT_CASES)/truncated.spef))
	grep -q '^unannotated_drivers  *[1-9]' $(FLAT_CASES)/truncated/reports/func_ss.txt
	@echo "slice budgets of 100 ps"
	$(call flat_run,$(FLAT_CASES)/normal,func,SS,$(FLAT_SDC_func),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF)) || true
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SDC=tests/cases/flat_tight_budgets.sdc \
	    FLAT_BUDGETS=$(FLAT_CASES)/tight.sdc $(PNR_RUN) flow/flat/slice_budgets.tcl > $(FLAT_CASES)/tight.log 2>&1
	$(call refused,python3 scripts/port_budgets.py --runs func:SS --def $(FLAT_TOP_DEF) \
	    --budgets func=$(FLAT_CASES)/tight.sdc --reports $(FLAT_CASES)/normal/reports > $(FLAT_CASES)/tight.txt)
	grep -q '^over budget: func setup req_\* in' $(FLAT_CASES)/tight.txt
	@echo "missing routed SPEF"
	status=0; $(MAKE) --no-print-directory flat-timing FLAT_TOP_SPEF_AT=$(FLAT_CASES)/absent.spef \
	    > $(FLAT_CASES)/make.log 2>&1 || status=$$?; test $$status -ne 0
	grep -q "No rule to make target '$(FLAT_CASES)/absent.spef'" $(FLAT_CASES)/make.log

# ============================================================================
# ci.mk  Checks run at every landing
# ============================================================================

.PHONY: ci-function ci-function-slice ci-function-top ci-model-tests ci-flow ci-early \
        check-placed-slice check-placed-cases

CI_CHECKS     ?= lock,design,bench,mutants,coverage

# The top's mutants go outside CI: one draw there takes over half an hour,
# because every mutant rebuilds nothing but runs eight slices' worth of RTL.
CI_TOP_CHECKS ?= lock,design,bench,coverage

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants and coverage at both levels
# ----------------------------------------------------------------------------

ci-function: ci-function-slice ci-function-top ci-model-tests bench-wide

ci-model-tests:
	python3 model/test_qsf_ref.py
	python3 model/test_evictions.py

ci-function-slice:
	signoff run signoff/qsf_slice.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_qsf_slice

ci-function-top:
	signoff run signoff/qsf_top.toml --only $(CI_TOP_CHECKS) --out $(BUILD)/signoff/ci_qsf_top

# ----------------------------------------------------------------------------
# Flow of the slice through placement, with its checks and proof
# ----------------------------------------------------------------------------

CI_SLICE_DIR  := $(BUILD)/flow/qsf_slice
CHECK_PLACED  := FLOW_BLOCK=qsf_slice FLOW_DIR=$(CI_SLICE_DIR) FLOW_THREADS=$(THREADS) FLOW_STAGE=4_scan_stitch

check-placed-slice: $(CI_SLICE_DIR)/4_scan_stitch.odb
	$(CHECK_PLACED) $(PNR_RUN) flow/checks/placed_design.tcl > $(CI_SLICE_DIR)/logs/check_placed.log 2>&1 \
	    || { grep -h 'FAIL' $(CI_SLICE_DIR)/logs/check_placed.log; tail -n 5 $(CI_SLICE_DIR)/logs/check_placed.log; exit 1; }
	@tail -n 1 $(CI_SLICE_DIR)/logs/check_placed.log

# Each damaged case must make the check fail with its own message.
check-placed-cases: $(CI_SLICE_DIR)/4_scan_stitch.odb
	@for case in "CHECK_SDC=tests/cases/placed_bad_name.sdc:matches nothing:STA-0366" \
	             "CHECK_SDC=tests/cases/placed_clocks_only.sdc:unconstrained:unconstrained endpoints" \
	             "CHECK_DAMAGE=tests/cases/placed_damage.tcl:illegal macro:overlap" \
	             "CHECK_DAMAGE=tests/cases/placed_damage.tcl:unconnected supply:not on a POWER net"; do \
	    setting=$${case%%:*}; rest=$${case#*:}; what=$${rest%%:*}; says=$${rest#*:}; \
	    log=$(CI_SLICE_DIR)/logs/check_placed_case.log; \
	    if env $$setting $(CHECK_PLACED) $(PNR_RUN) flow/checks/placed_design.tcl > $$log 2>&1; then \
	        echo "placed check passed a design with $$what"; exit 1; fi; \
	    grep -q "$$says" $$log || { echo "placed check failed without naming $$what"; tail -n 5 $$log; exit 1; }; \
	    echo "placed check fails on $$what"; \
	done

ci-flow: check-placed-slice check-placed-cases equiv-slice check-floorplan check-floorplan-cases

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps at both levels
# ----------------------------------------------------------------------------

# The top reads the slice through its abstract and timing views, written
# here from the legal placement that ci-flow builds.
ci-early: early-slice $(CI_SLICE_DIR)/5_detail_place.odb
	$(MAKE) --no-print-directory abstract-slice ABSTRACT_STAGE=5_detail_place
	$(MAKE) --no-print-directory early-top

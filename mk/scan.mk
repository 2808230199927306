# ============================================================================
# scan.mk  Scan chain trace and shift simulation of layout netlists
# ============================================================================

.PHONY: scan-shift-slice scan-shift-top scan-shift-cases

SCAN               := python3 scripts/scan_chains.py
SCAN_BUILD         ?= $(BUILD)/scan
SCAN_SEED          ?= 1

# The script puts its own file list in place of {files}.
SCAN_SIM           := $(call SIM_GATE_RUN,qsf_scan_shift_tb,{files})

# The top is checked on its routed netlist once that exists, and on the
# placed one before, since the chains are stitched from stage 4 on.
SCAN_SLICE_NETLIST ?= $(BUILD)/flow/qsf_slice/11_final.v
SCAN_TOP_NETLIST   ?= $(firstword $(wildcard $(BUILD)/flow/qsf_top/11_final.v) \
                                  $(BUILD)/flow/qsf_top/6_place_repair.v)

# ----------------------------------------------------------------------------
# Shift through every chain
# ----------------------------------------------------------------------------

scan-shift-slice:
	$(SCAN) shift $(SCAN_SLICE_NETLIST) --out $(SCAN_BUILD)/qsf_slice \
	    --sim "$(SCAN_SIM)" --seed $(SCAN_SEED)

scan-shift-top:
	$(SCAN) shift $(SCAN_TOP_NETLIST) --block qsf_slice=$(SCAN_SLICE_NETLIST) \
	    --out $(SCAN_BUILD)/qsf_top --sim "$(SCAN_SIM)" --seed $(SCAN_SEED)

# ----------------------------------------------------------------------------
# Damaged netlists
# ----------------------------------------------------------------------------
# Each case is DAMAGE:CHECK:MESSAGE. DAMAGE names the copy of the slice
# netlist (top_ for the top's), and MESSAGE must stand in the log. CHECK is
# the trace alone or the shift against the chains of the intact netlist, and
# either must exit 1. The inverted chain is also shifted against its own
# trace, which must pass, so the polarity that the trace finds is the one
# that the simulation shows.

SCAN_CASES_DIR     := $(SCAN_BUILD)/cases

define SCAN_CASES
swap:trace:instead of scan_in
swap:shift:SCAN SHIFT FAIL
cut:trace:has no scan input connected
cut:shift:SCAN SHIFT FAIL
skip:trace:is on no chain
skip:shift:SCAN SHIFT FAIL
invert:shift:SCAN SHIFT FAIL
invert:own:SCAN SHIFT PASS
meta-last:trace:ends on the synchronizer first stage
truncate:trace:ends inside a statement
missing:trace:not found
silent:shift:verdict none
top_slice-swap:trace:instead of scan_in
endef
export SCAN_CASES

scan-shift-cases:
	@rm -rf $(SCAN_CASES_DIR) && mkdir -p $(SCAN_CASES_DIR)
	$(SCAN) trace $(SCAN_SLICE_NETLIST) --out $(SCAN_CASES_DIR)/intact_slice \
	    > $(SCAN_CASES_DIR)/intact_slice.log || { tail -n 5 $(SCAN_CASES_DIR)/intact_slice.log; exit 1; }
	$(SCAN) trace $(SCAN_TOP_NETLIST) --block qsf_slice=$(SCAN_SLICE_NETLIST) \
	    --out $(SCAN_CASES_DIR)/intact_top > $(SCAN_CASES_DIR)/intact_top.log \
	    || { tail -n 5 $(SCAN_CASES_DIR)/intact_top.log; exit 1; }
	@failed=0; \
	while IFS=: read -r damage check message; do \
	    case $$damage in \
	        top_*) kind=$${damage#top_}; intact=$(SCAN_CASES_DIR)/intact_top; \
	               netlist=$(SCAN_TOP_NETLIST); block="--block qsf_slice=$(SCAN_SLICE_NETLIST)" ;; \
	        *)     kind=$$damage; intact=$(SCAN_CASES_DIR)/intact_slice; \
	               netlist=$(SCAN_SLICE_NETLIST); block="" ;; \
	    esac; \
	    damaged=$(SCAN_CASES_DIR)/$$damage.v; sim="$(SCAN_SIM)"; \
	    case $$kind in \
	        missing) ;; \
	        silent)  damaged=$$netlist; sim="true {files}" ;; \
	        *)       [ -f $$damaged ] || $(SCAN) damage $$netlist --chains $$intact/chains.json \
	                     --kind $$kind --out $$damaged || { failed=1; continue; } ;; \
	    esac; \
	    run=$(SCAN_CASES_DIR)/$$damage.$$check; \
	    status=0; start=$$(date +%s); \
	    case $$check in \
	        shift) expected=1; $(SCAN) shift $$damaged $$block --sim "$$sim" \
	                   --expect $$intact/chains.json --out $$run > $$run.log 2>&1 || status=$$? ;; \
	        own)   expected=0; $(SCAN) shift $$damaged $$block --sim "$$sim" \
	                   --out $$run > $$run.log 2>&1 || status=$$? ;; \
	        *)     expected=1; $(SCAN) trace $$damaged $$block \
	                   --out $$run > $$run.log 2>&1 || status=$$? ;; \
	    esac; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -ne $$expected ]; then \
	        echo "scan case $$damage/$$check: exit $$status, not $$expected ($$run.log)"; failed=1; \
	    elif ! grep -q "$$message" $$run.log; then \
	        echo "scan case $$damage/$$check: exit $$status without '$$message' ($$run.log)"; failed=1; \
	    else \
	        printf 'scan case %-22s exit %s: %s (%s s)\n' "$$damage/$$check" $$status "$$message" $$seconds; \
	    fi; \
	done <<< "$$SCAN_CASES"; \
	exit $$failed

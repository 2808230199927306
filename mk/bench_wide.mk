# ============================================================================
# bench_wide.mk  Slice testbench on a slice built with N_CAND 24
# ============================================================================

.PHONY: bench-wide

BENCH_WIDE_DIR    ?= $(BUILD)/bench_wide
BENCH_WIDE_NCAND  := 24
BENCH_WIDE_DESIGN ?= designs/qsf_slice.json
BENCH_WIDE_TESTS  := chain_repeat tie_tick retry_walk
BENCH_WIDE_ICG    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_WIDE_FILES   = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
                         print(" ".join(d["files"] + d["bench"]["files"]))' $(BENCH_WIDE_DESIGN))

# The bench passes the size to the slice only when QSF_SLICE_N_CAND is
# defined, so the sign-off build keeps the slice's own default.
$(BENCH_WIDE_DIR)/Vqsf_slice_tb: $(BENCH_WIDE_FILES) tb/fakeram_256x64.v $(BENCH_WIDE_DESIGN)
	mkdir -p $(BENCH_WIDE_DIR)
	$(SIM_COMPILE) --top-module qsf_slice_tb -j 4 --Mdir $(BENCH_WIDE_DIR) \
	    +define+QSF_SLICE_N_CAND=$(BENCH_WIDE_NCAND) $(BENCH_WIDE_FILES) tb/fakeram_256x64.v \
	    $(SIM_LIBRARY) $(BENCH_WIDE_ICG) > $(BENCH_WIDE_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(BENCH_WIDE_DIR)/build.log; exit 1; }

# Every test runs even after a failure. A run passes with exit 0 and
# BENCH PASS as its last line.
bench-wide: $(BENCH_WIDE_DIR)/Vqsf_slice_tb
	@failed=0; for test in $(BENCH_WIDE_TESTS); do \
	    log=$(BENCH_WIDE_DIR)/$$test.log; \
	    $< +test=$$test $(SIM_COMPILE_START) +period_ns=1.111 > $$log 2>&1 && status=0 || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "bench-wide $$test: pass"; \
	    else \
	        echo "bench-wide $$test: FAIL (exit $$status)"; grep -E '^ERROR' $$log | head -n 5; failed=1; \
	    fi; \
	done; exit $$failed

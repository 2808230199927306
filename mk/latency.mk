# ============================================================================
# latency.mk  Farthest-slice latency on the layout netlists
# ============================================================================

.PHONY: latency-netlist latency-netlist-check FORCE
FORCE:

FLOW_HOME        ?= /opt/orfs/flow
LATENCY_DIR      ?= $(BUILD)/latency
LATENCY_TB       ?= tb
LATENCY_TOP      ?= $(BUILD)/flow/qsf_top/11_final.v
LATENCY_SLICE    ?= $(BUILD)/flow/qsf_slice/11_final.v
LATENCY_PLUSARGS ?= +test=overtake
LATENCY_LIMIT    ?= 12
LATENCY_SECONDS  ?= 1200
LATENCY_LOG      ?= $(LATENCY_DIR)/run.log

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The kit models only its RVT cells. The LVT and SLVT cells of the netlists
# are generated as wrappers of them, because their zero-delay logic is the same.

LATENCY_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LATENCY_MODELS   := $(addprefix $(LATENCY_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                    asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
LATENCY_BENCH    := $(LATENCY_TB)/qsf_top_tb_pkg.sv $(LATENCY_TB)/qsf_top_tb.sv
LATENCY_SOURCES  := $(LATENCY_BENCH) $(LATENCY_TOP) $(LATENCY_SLICE) $(LATENCY_TB)/fakeram_256x64.v \
                    $(LATENCY_MODELS) $(LATENCY_DIR)/cells.v
LATENCY_PROGRAM  := $(LATENCY_DIR)/obj/Vqsf_top_tb
LATENCY_FORMAT   := %e s, %M kB peak
LATENCY_TIME      = $(if $(wildcard /usr/bin/time),/usr/bin/time -f '$(LATENCY_FORMAT)' -o $(1))

$(LATENCY_DIR)/cells.v: $(LATENCY_TB)/qsf_top_gate_cells.py $(LATENCY_MODELS)
	@mkdir -p $(@D)
	python3 $< $(LATENCY_MODELS) -o $@

# The stamp holds the names and contents of the sources, so that pointing
# LATENCY_TOP at another stage rebuilds even when that file is older.
$(LATENCY_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out $(LATENCY_DIR)/cells.v,$(LATENCY_SOURCES)); echo '$(LATENCY_SOURCES)'; } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(LATENCY_PROGRAM): $(LATENCY_DIR)/inputs.sha $(LATENCY_DIR)/cells.v
	rm -rf $(LATENCY_DIR)/obj
	$(call LATENCY_TIME,$(LATENCY_DIR)/build.time) \
	$(SIM_COMPILE) --timescale 1ns/1ps --top-module qsf_top_tb -j 4 --Mdir $(LATENCY_DIR)/obj \
	    $(LATENCY_SOURCES) > $(LATENCY_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(LATENCY_DIR)/build.log; exit 1; }
	@test -x $@ || { echo "latency: the build left no $@"; exit 1; }

# ----------------------------------------------------------------------------
# Run and check
# ----------------------------------------------------------------------------
# The run's exit code goes beside its log, so that the check tells a crash or
# a time-out from a finished run.

latency-netlist: $(LATENCY_PROGRAM)
	@echo "latency: top $(LATENCY_TOP), slices $(LATENCY_SLICE), $(LATENCY_PLUSARGS)"
	@status=0; \
	$(call LATENCY_TIME,$(LATENCY_LOG:.log=.time)) \
	timeout $(LATENCY_SECONDS) $(LATENCY_PROGRAM) $(SIM_COMPILE_START) $(LATENCY_PLUSARGS) \
	    > $(LATENCY_LOG) 2>&1 || status=$$?; \
	echo $$status > $(LATENCY_LOG:.log=.exit)
	@$(MAKE) --no-print-directory latency-netlist-check LATENCY_LOG=$(LATENCY_LOG)
	@{ echo "top       $(LATENCY_TOP) $$(sha256sum < $(LATENCY_TOP) | cut -c1-12)"; \
	   echo "slice     $(LATENCY_SLICE) $$(sha256sum < $(LATENCY_SLICE) | cut -c1-12)"; \
	   echo "bench     $(LATENCY_BENCH)"; \
	   echo "plusargs  $(LATENCY_PLUSARGS) $(SIM_COMPILE_START)"; \
	   echo "build     $$(tail -n 1 $(LATENCY_DIR)/build.time 2>/dev/null || echo not measured)"; \
	   echo "run       $$(tail -n 1 $(LATENCY_LOG:.log=.time) 2>/dev/null || echo not measured)"; \
	   echo "figure    far_slice_latency_cycles $$(sed -n 's/^FIGURE far_slice_latency_cycles //p' $(LATENCY_LOG) | sort -n | tail -n 1)"; \
	 } > $(LATENCY_LOG:.log=.summary)
	@cat $(LATENCY_LOG:.log=.summary)

# Passes only on a run that finished, printed the figure within the limit
# and ended with BENCH PASS.
latency-netlist-check:
	@status=$$(cat $(LATENCY_LOG:.log=.exit) 2>/dev/null || echo missing); \
	case $$status in \
	    0)       ;; \
	    124)     echo "latency: FAIL, run timed out after $(LATENCY_SECONDS) s"; exit 1 ;; \
	    missing) echo "latency: FAIL, no exit code beside $(LATENCY_LOG)"; exit 1 ;; \
	    *)       echo "latency: FAIL, run ended with exit $$status"; tail -n 5 $(LATENCY_LOG); exit 1 ;; \
	esac
	@test -s $(LATENCY_LOG) || { echo "latency: FAIL, empty or no log $(LATENCY_LOG)"; exit 1; }
	@figures=$$(sed -n 's/^FIGURE far_slice_latency_cycles \([0-9][0-9]*\)$$/\1/p' $(LATENCY_LOG) | sort -n); \
	test -n "$$figures" || { echo "latency: FAIL, no far_slice_latency_cycles in $(LATENCY_LOG)"; exit 1; }; \
	worst=$$(echo "$$figures" | tail -n 1); \
	echo "FIGURE far_slice_latency_cycles $$worst"; \
	test $$worst -le $(LATENCY_LIMIT) || { echo "latency: FAIL, $$worst cycles, above $(LATENCY_LIMIT)"; exit 1; }
	@! grep -q 'BENCH FAIL' $(LATENCY_LOG) || { grep -m 5 'BENCH FAIL' $(LATENCY_LOG); echo "latency: FAIL, the bench failed"; exit 1; }
	@test "$$(grep '^BENCH ' $(LATENCY_LOG) | tail -n 1)" = "BENCH PASS" \
	    || { echo "latency: FAIL, the bench did not end with BENCH PASS"; exit 1; }
	@echo "latency: PASS, farthest slice within $(LATENCY_LIMIT) cycles"

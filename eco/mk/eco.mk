# ============================================================================
# eco.mk  ECO 1 on release 1.0: patched copy, slice and top ECOs
# ============================================================================
# Release 1.0's sources stay as they are. The ECO's RTL, model and testbench
# are the release's files with the patches of eco/ applied, in a copy under
# $(ECO_SRC) that the ECO's sign-off configurations read.

.PHONY: eco eco-src eco-synth-slice eco-slice eco-drc-seeds eco-drc-coverage picture-eco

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

# ----------------------------------------------------------------------------
# Synthesis of the patched slice
# ----------------------------------------------------------------------------
# The ECO's layout is proved against this netlist, so it is built with the
# release's synthesis script and settings.

ECO_SLICE_DIR   := $(ECO_DIR)/qsf_slice
ECO_SLICE_SYNTH := $(ECO_SLICE_DIR)/synth
ECO_SLICE_RTL    = $(addprefix $(ECO_SRC)/,$(SLICE_RTL))

$(ECO_SLICE_SYNTH)/inputs.sha: $(ECO_SRC)/patched FORCE
	$(call content_stamp,$(ECO_SLICE_RTL) tools/synth.tcl flow/lib/kit.tcl constraints/qsf_slice.sdc,$(THREADS))

$(ECO_SLICE_SYNTH)/qsf_slice.v: $(ECO_SLICE_SYNTH)/inputs.sha
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(ECO_SLICE_RTL) $(@D)/rtl/
	SYNTH_TOP=qsf_slice SYNTH_OUT=$(@D) SYNTH_SDC=constraints/qsf_slice.sdc \
	SYNTH_FILES="$(addprefix $(@D)/rtl/,$(notdir $(SLICE_RTL)))" \
	SYNTH_PARAMETERS="" SYNTH_BLACKBOX="" SYNTH_THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

eco-synth-slice: $(ECO_SLICE_SYNTH)/qsf_slice.v

# ----------------------------------------------------------------------------
# Slice ECO on the routed release
# ----------------------------------------------------------------------------
# The script opens release 1.0's routed slice, which it never writes, and
# saves the ECO'd database as stage 12_eco in $(ECO_SLICE_DIR).

# This file is read ahead of flow.mk, so the release's paths are named here.
ECO_RELEASE_SLICE := $(BUILD)/flow/qsf_slice
ECO_SLICE_ENV      = FLOW_BLOCK=qsf_slice FLOW_DIR=$(ECO_SLICE_DIR) FLOW_THREADS=$(THREADS) \
                     ECO_RELEASE_DIR=$(ECO_RELEASE_SLICE)
ECO_SLICE_FINAL   := $(ECO_SLICE_DIR)/12_eco

$(ECO_SLICE_DIR)/12_eco.sha: $(ECO_RELEASE_SLICE)/11_final.odb FORCE
	$(call content_stamp,$(ECO_RELEASE_SLICE)/11_final.odb $(ECO_RELEASE_SLICE)/reports/scan_chains.txt $(SLICE_SETUP) \
	    constraints/qsf_slice_shift.sdc flow/stages/eco_procs.tcl flow/eco/slice_evictions.tcl,$(THREADS))

$(ECO_SLICE_FINAL).odb: $(ECO_SLICE_DIR)/12_eco.sha
	@mkdir -p $(ECO_SLICE_DIR)/logs
	$(ECO_SLICE_ENV) $(PNR_RUN) flow/eco/slice_evictions.tcl > $(ECO_SLICE_DIR)/logs/12_eco.log 2>&1 \
	    || { tail -n 30 $(ECO_SLICE_DIR)/logs/12_eco.log; exit 1; }
	@sed -n '1,2p;/^cells/p;/^nets/p' $(ECO_SLICE_DIR)/reports/12_eco.txt

# GDS
$(ECO_SLICE_DIR)/gds.sha: $(ECO_SLICE_FINAL).odb FORCE
	$(call content_stamp,$(ECO_SLICE_FINAL).def flow/stages/gds.py,)

$(ECO_SLICE_FINAL).gds: $(ECO_SLICE_DIR)/gds.sha
	klayout -zz -r flow/stages/gds.py -rd def_file=$(ECO_SLICE_FINAL).def -rd out=$@.new \
	    -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd empty=fakeram_256x64 \
	    -rd lefs="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(KIT_DIR)/lef/fakeram_256x64.lef" \
	    -rd layouts="$(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	    > $(ECO_SLICE_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_SLICE_DIR)/logs/gds.log; exit 1; }
	@mv $@.new $@
	@tail -n 2 $(ECO_SLICE_DIR)/logs/gds.log

# Timing, one mode and corner a session, as for the release
$(ECO_SLICE_DIR)/timing.sha: $(ECO_SLICE_FINAL).odb FORCE
	$(call content_stamp,$(ECO_SLICE_FINAL).odb $(ECO_SLICE_FINAL).spef $(SLICE_SETUP) \
	    constraints/qsf_slice_shift.sdc flow/stages/report_timing.tcl,$(TIMING_RUNS))

$(ECO_SLICE_DIR)/reports/12_eco_all_timing.txt: $(ECO_SLICE_DIR)/timing.sha
	@for run in $(TIMING_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    $(ECO_SLICE_ENV) FLOW_STAGE=12_eco FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	        $(PNR_RUN) flow/stages/report_timing.tcl > $(ECO_SLICE_DIR)/logs/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 30 $(ECO_SLICE_DIR)/logs/timing_$${mode}_$$corner.log; exit 1; }; \
	done
	@for run in $(TIMING_RUNS); do \
	    mode=$${run%:*}; corner=$$(echo $${run#*:} | tr A-Z a-z); \
	    awk -v run="$$mode $$corner" 'NR > 3 {printf "%-10s %s\n", run, $$0}' \
	        $(ECO_SLICE_DIR)/reports/12_eco_$${mode}_$$corner.txt; \
	done | tee $@.new
	@mv $@.new $@

# Abstract and timing views, each corner in a session of its own
ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/views

$(ECO_SLICE_VIEWS)/inputs.sha: $(ECO_SLICE_FINAL).odb FORCE
	$(call content_stamp,$(ECO_SLICE_FINAL).odb $(ECO_SLICE_FINAL).spef $(SLICE_SETUP) flow/stages/abstract.tcl,12_eco)
	@echo 12_eco > $@.stage

$(ECO_SLICE_VIEWS)/qsf_slice.lef: $(ECO_SLICE_VIEWS)/inputs.sha
	@for corner in SS FF TT; do \
	    echo "views of 12_eco, $$corner"; \
	    $(ECO_SLICE_ENV) FLOW_STAGE=12_eco FLOW_CORNER=$$corner \
	        $(PNR_RUN) flow/stages/abstract.tcl > $(ECO_SLICE_DIR)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -n 30 $(ECO_SLICE_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

eco-slice: $(ECO_SLICE_SYNTH)/qsf_slice.v $(ECO_SLICE_FINAL).gds $(ECO_SLICE_DIR)/reports/12_eco_all_timing.txt \
           $(ECO_SLICE_VIEWS)/qsf_slice.lef

# ----------------------------------------------------------------------------
# Both ECOs
# ----------------------------------------------------------------------------
# The top's ECO reads the ECO'd slice's views, so it is a make call of its own.

eco: eco-slice
	$(MAKE) --no-print-directory eco-top

# ----------------------------------------------------------------------------
# DRC windows over the slice ECO
# ----------------------------------------------------------------------------
# Sign-off's DRC checks a draw of the slice's windows. Further draws, each
# with its own seed and folder, are added until the windows of all of them,
# with the whole sign-off's, cover every cell and wire of the ECO. Seeds 2,
# 4 and 6 did so for this ECO (run eco-d1).

ECO_DRC_SEEDS    ?= 2 4 6
ECO_DRC_JOBS     ?= 4
ECO_DRC_PARALLEL ?= 4
ECO_DRC_SIGNOFF  ?= $(BUILD)/signoff/qsf_slice_eco
ECO_DRC_FOLDERS   = $(ECO_DRC_SIGNOFF) $(foreach seed,$(ECO_DRC_SEEDS),$(BUILD)/signoff/eco_drc_s$(seed))
ECO_CELL_LEFS     = $(foreach flavour,R L SL,--lef $(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

eco-drc-seeds:
	@mkdir -p $(BUILD)/signoff
	@echo $(ECO_DRC_SEEDS) | tr ' ' '\n' | xargs -P $(ECO_DRC_PARALLEL) -I SEED sh -c \
	    'signoff run signoff/qsf_slice_eco.toml --only drc --seed SEED -j $(ECO_DRC_JOBS) \
	        --out $(BUILD)/signoff/eco_drc_sSEED > $(BUILD)/signoff/eco_drc_sSEED.log 2>&1; \
	     echo "seed SEED: $$(tail -n 1 $(BUILD)/signoff/eco_drc_sSEED.log)"; \
	     grep -q "^PASS  drc" $(BUILD)/signoff/eco_drc_sSEED.log'

eco-drc-coverage:
	$(PYTHON_EXE) scripts/eco_drc_windows.py --def $(ECO_SLICE_FINAL).def --start $(ECO_RELEASE_SLICE)/11_final.def \
	    --report $(ECO_SLICE_DIR)/reports/12_eco.txt $(ECO_CELL_LEFS) $(ECO_DRC_FOLDERS)

# ----------------------------------------------------------------------------
# Pictures of the ECO'd layouts
# ----------------------------------------------------------------------------

picture-eco: $(ECO_SLICE_FINAL).def
	klayout -zz -r flow/stages/picture.py -rd def_file=$(ECO_SLICE_FINAL).def \
	    -rd out=runs/qsf_slice_eco_routed.png -rd width=420 -rd height=600 \
	    > $(ECO_SLICE_DIR)/logs/picture.log 2>&1
	klayout -zz -r flow/qsf_top/picture.py -rd def_file=$(ECO_DIR)/qsf_top/12_eco.def \
	    -rd slice_lef=$(ECO_SLICE_VIEWS)/qsf_slice.lef -rd out=runs/qsf_top_eco_routed.png \
	    -rd width=320 -rd height=820 > $(ECO_DIR)/qsf_top/logs/picture.log 2>&1

# ============================================================================
# flow.mk  Slice synthesis, layout stages, proofs and checks
# ============================================================================
# Every stage redoes only when the content of its inputs changes: each has a
# stamp that holds a hash of its inputs and is rewritten only when that hash
# differs, so dates of files never start a stage.

BUILD         ?= build
THREADS       ?= 8
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: synth-slice floorplan-slice gpl-slice place-slice cts-slice grt-slice route-slice abstract-slice \
        timing-slice gds-slice picture-routed-slice equiv-slice early-slice \
        synth-top early-top check-floorplan check-floorplan-cases picture-slice cells-slice FORCE
FORCE:

# content_stamp FILES, WORDS: hash of the files' contents and the words
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

RTL_FILES     := $(sort $(wildcard rtl/*.sv))
FLOW_LIB      := $(sort $(wildcard flow/lib/*.tcl))

# ----------------------------------------------------------------------------
# Slice synthesis
# ----------------------------------------------------------------------------
# N_CAND=8 (or 16, 24) builds a variant for the cell count alone, beside the
# default; the RTL keeps its own default.

# The slice reads its own files alone, so changes to the top's RTL leave its
# layout as it is.
SLICE_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/qsf_slice.json'))['files']))")
SLICE_DIR     := $(BUILD)/flow/qsf_slice
SLICE_SYNTH   := $(SLICE_DIR)/synth$(if $(N_CAND),-ncand$(N_CAND))
SLICE_NETLIST := $(SLICE_DIR)/synth/qsf_slice.v

$(SLICE_SYNTH)/inputs.sha: FORCE
	$(call content_stamp,$(SLICE_RTL) tools/synth.tcl flow/lib/kit.tcl constraints/qsf_slice.sdc,$(N_CAND) $(THREADS))

# Synthesis reads a copy of the RTL, which the equivalence check reads too,
# so that both see the same text while the sources move on.
$(SLICE_SYNTH)/qsf_slice.v: $(SLICE_SYNTH)/inputs.sha
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(SLICE_RTL) $(@D)/rtl/
	SYNTH_TOP=qsf_slice SYNTH_OUT=$(@D) SYNTH_SDC=constraints/qsf_slice.sdc \
	SYNTH_FILES="$(addprefix $(@D)/rtl/,$(notdir $(SLICE_RTL)))" \
	SYNTH_PARAMETERS="$(if $(N_CAND),N_CAND=$(N_CAND))" \
	SYNTH_BLACKBOX="" SYNTH_THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

synth-slice: $(SLICE_SYNTH)/qsf_slice.v

cells-slice:
	@for count in 8 16 24; do $(MAKE) --no-print-directory synth-slice N_CAND=$$count; done
	@for count in 8 16 24; do printf 'N_CAND %-3s ' $$count; \
	    $(SYNTH_SUMMARY) $(SLICE_DIR)/synth-ncand$$count/synth.log | sed 's/^[^]]*\] //; s/;.*//'; done

# ----------------------------------------------------------------------------
# Slice layout stages
# ----------------------------------------------------------------------------

SLICE_STAGE_ENV = FLOW_BLOCK=qsf_slice FLOW_DIR=$(SLICE_DIR) FLOW_THREADS=$(THREADS) \
                  FLOW_NETLIST=$(SLICE_NETLIST)
SLICE_SETUP     = flow/qsf_slice/setup.tcl constraints/qsf_slice.sdc $(FLOW_LIB)

# run_stage NAME, SCRIPT
define run_stage
	@mkdir -p $(SLICE_DIR)/logs
	$(SLICE_STAGE_ENV) $(PNR_RUN) flow/stages/$(2).tcl > $(SLICE_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(SLICE_DIR)/logs/$(1).log; exit 1; }
endef

$(SLICE_DIR)/1_floorplan.sha: $(SLICE_NETLIST) FORCE
	$(call content_stamp,$(SLICE_NETLIST) $(SLICE_SETUP) flow/qsf_slice/floorplan.tcl \
	    flow/stages/floorplan.tcl pins/qsf_slice.pins,$(THREADS))

$(SLICE_DIR)/1_floorplan.odb: $(SLICE_DIR)/1_floorplan.sha
	$(call run_stage,1_floorplan,floorplan)

# slice_stage NAME, PREVIOUS, SCRIPT, BLOCK FILES
define slice_stage
$(SLICE_DIR)/$(1).sha: $(SLICE_DIR)/$(2).odb FORCE
	$$(call content_stamp,$(SLICE_DIR)/$(2).odb $(SLICE_SETUP) flow/stages/$(3).tcl $(4),$(THREADS))

$(SLICE_DIR)/$(1).odb: $(SLICE_DIR)/$(1).sha
	$$(call run_stage,$(1),$(3))
endef

$(eval $(call slice_stage,2_scan_swap,1_floorplan,scan_swap))
$(eval $(call slice_stage,3_global_place,2_scan_swap,global_place))
$(eval $(call slice_stage,4_scan_stitch,3_global_place,scan_stitch))
$(eval $(call slice_stage,5_detail_place,4_scan_stitch,detail_place))
$(eval $(call slice_stage,6_place_repair,5_detail_place,place_repair))
$(eval $(call slice_stage,7_clock,6_place_repair,clock,flow/qsf_slice/clock.tcl))
$(eval $(call slice_stage,8_shift_hold,7_clock,shift_hold,constraints/qsf_slice_shift.sdc))
$(eval $(call slice_stage,9_global_route,8_shift_hold,global_route))
$(eval $(call slice_stage,10_detail_route,9_global_route,detail_route))
$(eval $(call slice_stage,10_eco,10_detail_route,eco,flow/stages/eco_procs.tcl flow/stages/eco_repair.tcl \
    flow/qsf_slice/eco.tcl constraints/qsf_slice_shift.sdc))
$(eval $(call slice_stage,11_final,10_eco,final))

floorplan-slice: $(SLICE_DIR)/1_floorplan.odb
gpl-slice:       $(SLICE_DIR)/4_scan_stitch.odb
place-slice:     $(SLICE_DIR)/6_place_repair.odb
cts-slice:       $(SLICE_DIR)/7_clock.odb
grt-slice:       $(SLICE_DIR)/9_global_route.odb
route-slice:     $(SLICE_DIR)/11_final.odb

# ----------------------------------------------------------------------------
# Routed slice timing, GDS and hand-off
# ----------------------------------------------------------------------------
# Timing is read one mode and corner a session, on the extracted parasitics.
# The typical corner is read for the clock-pin slew.

SLICE_FINAL    := $(SLICE_DIR)/11_final
TIMING_RUNS    := func:SS func:FF func:TT shift:SS shift:FF
KIT_DIR        := $(FLOW_HOME)/platforms/asap7

$(SLICE_DIR)/timing.sha: $(SLICE_FINAL).odb FORCE
	$(call content_stamp,$(SLICE_FINAL).odb $(SLICE_FINAL).spef $(SLICE_SETUP) \
	    constraints/qsf_slice_shift.sdc flow/stages/report_timing.tcl,$(TIMING_RUNS))

$(SLICE_DIR)/reports/11_final_timing.txt: $(SLICE_DIR)/timing.sha
	@mkdir -p $(SLICE_DIR)/logs
	@rm -f $@
	@for run in $(TIMING_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    $(SLICE_STAGE_ENV) FLOW_STAGE=11_final FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	        $(PNR_RUN) flow/stages/report_timing.tcl > $(SLICE_DIR)/logs/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 30 $(SLICE_DIR)/logs/timing_$${mode}_$$corner.log; exit 1; }; \
	done
	@for run in $(TIMING_RUNS); do \
	    mode=$${run%:*}; corner=$$(echo $${run#*:} | tr A-Z a-z); \
	    awk -v run="$$mode $$corner" 'NR > 3 {printf "%-10s %s\n", run, $$0}' \
	        $(SLICE_DIR)/reports/11_final_$${mode}_$$corner.txt; \
	done | tee $@.new
	@mv $@.new $@

timing-slice: $(SLICE_DIR)/reports/11_final_timing.txt

$(SLICE_DIR)/gds.sha: $(SLICE_FINAL).odb FORCE
	$(call content_stamp,$(SLICE_FINAL).def flow/stages/gds.py,)

$(SLICE_FINAL).gds: $(SLICE_DIR)/gds.sha
	klayout -zz -r flow/stages/gds.py -rd def_file=$(SLICE_FINAL).def -rd out=$@.new \
	    -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd empty=fakeram_256x64 \
	    -rd lefs="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(KIT_DIR)/lef/fakeram_256x64.lef" \
	    -rd layouts="$(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	    > $(SLICE_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(SLICE_DIR)/logs/gds.log; exit 1; }
	@mv $@.new $@
	@tail -n 2 $(SLICE_DIR)/logs/gds.log

gds-slice: $(SLICE_FINAL).gds

picture-routed-slice: $(SLICE_FINAL).odb
	klayout -zz -r flow/stages/picture.py -rd def_file=$(SLICE_FINAL).def \
	    -rd out=runs/qsf_slice_routed.png -rd width=420 -rd height=600 \
	    > $(SLICE_DIR)/logs/picture_routed.log 2>&1

# ----------------------------------------------------------------------------
# Slice abstract and timing views
# ----------------------------------------------------------------------------
# The views come from the latest stage there is: routed, clock tree or placed.
# Each corner is written in a session of its own.

ABSTRACT_STAGE ?= $(lastword 6_place_repair $(basename $(notdir $(wildcard \
                  $(SLICE_DIR)/7_clock.odb $(SLICE_DIR)/11_final.odb))))
SLICE_VIEWS    := $(SLICE_DIR)/views

$(SLICE_VIEWS)/inputs.sha: $(SLICE_DIR)/$(ABSTRACT_STAGE).odb FORCE
	$(call content_stamp,$(SLICE_DIR)/$(ABSTRACT_STAGE).odb $(SLICE_SETUP) \
	    flow/stages/abstract.tcl,$(ABSTRACT_STAGE))
	@echo $(ABSTRACT_STAGE) > $@.stage

$(SLICE_VIEWS)/qsf_slice.lef: $(SLICE_VIEWS)/inputs.sha
	@mkdir -p $(SLICE_DIR)/logs
	@for corner in SS FF TT; do \
	    echo "views of $(ABSTRACT_STAGE), $$corner"; \
	    $(SLICE_STAGE_ENV) FLOW_STAGE=$(ABSTRACT_STAGE) FLOW_CORNER=$$corner \
	        $(PNR_RUN) flow/stages/abstract.tcl > $(SLICE_DIR)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -n 30 $(SLICE_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

abstract-slice: $(SLICE_VIEWS)/qsf_slice.lef

# ----------------------------------------------------------------------------
# Equivalence of the last layout netlist to the RTL
# ----------------------------------------------------------------------------

EQUIV_STAGE   ?= $(if $(wildcard $(SLICE_DIR)/6_place_repair.odb),6_place_repair,4_scan_stitch)
EQUIV_SLICE   := $(BUILD)/equiv/qsf_slice

# The RTL copy of the synthesis, expanded when the recipe runs.
EQUIV_RTL     := $(SLICE_DIR)/synth/rtl/*.sv

$(EQUIV_SLICE).sha: $(SLICE_DIR)/$(EQUIV_STAGE).odb FORCE
	$(call content_stamp,$(SLICE_DIR)/$(EQUIV_STAGE).v $(EQUIV_RTL) tools/equiv.sh tools/strip_ports.py,$(EQUIV_STAGE))

$(EQUIV_SLICE).pass: $(EQUIV_SLICE).sha
	@rm -f $@
	THREADS=$(THREADS) $(EQUIV_RUN) qsf_slice $(SLICE_DIR)/$(EQUIV_STAGE).v $(SLICE_DIR)/synth/stages \
	    $(EQUIV_SLICE) "" $(EQUIV_RTL)
	@touch $@

equiv-slice: $(EQUIV_SLICE).pass

# ----------------------------------------------------------------------------
# Floorplan, scan and threshold checks
# ----------------------------------------------------------------------------

# A global placement is not legal yet, so the check takes a legal stage.
CHECK_STAGE   ?= $(if $(wildcard $(SLICE_DIR)/6_place_repair.odb),6_place_repair,5_detail_place)

check-floorplan: $(SLICE_DIR)/$(CHECK_STAGE).odb
	python3 scripts/check_floorplan.py --def $(SLICE_DIR)/$(CHECK_STAGE).def \
	    --settings flow/qsf_slice/setup.tcl --pins pins/qsf_slice.pins
	python3 scripts/slvt_share.py $(SLICE_DIR)/$(CHECK_STAGE).v

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------

EARLY_STAGE   ?= $(EQUIV_STAGE)

early-slice: $(SLICE_DIR)/$(EARLY_STAGE).odb
	signoff run signoff/qsf_slice.toml --early $(SLICE_DIR)/$(EARLY_STAGE).def

# ----------------------------------------------------------------------------
# Top synthesis, slices as black boxes
# ----------------------------------------------------------------------------

TOP_SYNTH     := $(BUILD)/flow/qsf_top/synth

$(TOP_SYNTH)/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl flow/lib/kit.tcl constraints/qsf_top.sdc,$(THREADS))

$(TOP_SYNTH)/qsf_top.v: $(TOP_SYNTH)/inputs.sha
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(RTL_FILES) $(@D)/rtl/
	SYNTH_TOP=qsf_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/qsf_top.sdc \
	SYNTH_FILES="$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES)))" \
	SYNTH_PARAMETERS="" SYNTH_BLACKBOX=qsf_slice \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

synth-top: $(TOP_SYNTH)/qsf_top.v

early-top: $(TOP_SYNTH)/qsf_top.v
	signoff run signoff/qsf_top.toml --early $(TOP_SYNTH)/qsf_top.v

# ----------------------------------------------------------------------------
# Picture of the placed slice
# ----------------------------------------------------------------------------

picture-slice: $(SLICE_DIR)/6_place_repair.odb
	klayout -zz -r flow/stages/picture.py -rd def_file=$(SLICE_DIR)/6_place_repair.def \
	    -rd out=runs/qsf_slice_placed.png -rd width=560 -rd height=800 \
	    > $(SLICE_DIR)/logs/picture.log 2>&1

# ----------------------------------------------------------------------------
# The floorplan check on damaged inputs
# ----------------------------------------------------------------------------
# Each case must be refused against the placed slice with exit code 1; a
# check that cannot read its inputs ends with 2, which fails here too.

refused = status=0; $(1) || status=$$?; test $$status -eq 1

check-floorplan-cases: $(SLICE_DIR)/$(CHECK_STAGE).odb
	$(call refused,python3 scripts/check_floorplan.py --def $(SLICE_DIR)/$(CHECK_STAGE).def \
	    --settings tests/cases/floorplan_high_layers.tcl --pins pins/qsf_slice.pins)
	$(call refused,python3 scripts/check_floorplan.py --def $(SLICE_DIR)/$(CHECK_STAGE).def \
	    --settings flow/qsf_slice/setup.tcl --pins tests/cases/floorplan_swapped.pins)
	$(call refused,python3 scripts/check_floorplan.py --def $(SLICE_DIR)/$(CHECK_STAGE).def \
	    --settings tests/cases/floorplan_moved_outline.tcl --pins pins/qsf_slice.pins)
	$(call refused,python3 scripts/slvt_share.py tests/cases/floorplan_slvt_heavy.v)

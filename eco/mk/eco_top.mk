# ============================================================================
# eco_top.mk  ECO 1 on the routed top: slew margin, GDS and views
# ============================================================================
# Release 1.0's routed top is the start and is never written. It is taken as
# it stands, since a prerequisite on it would redo the release's layout after
# any change to its settings. The ECO'd slice's views and GDS come from
# eco-slice (mk/eco.mk) into the folder that ECO_TOP_SLICE_DIR names. The
# stages follow the content stamps of flow.mk.

.PHONY: eco-top eco-top-gds eco-top-views

ECO_TOP_DIR          := $(BUILD)/eco/qsf_top
ECO_TOP_START        := $(BUILD)/flow/qsf_top/11_final
ECO_TOP_SLICE_DIR    ?= $(BUILD)/eco/qsf_slice
ECO_TOP_SLICE_VIEWS  ?= $(ECO_TOP_SLICE_DIR)/views
ECO_TOP_SLICE_GDS    ?= $(ECO_TOP_SLICE_DIR)/12_eco.gds
ECO_TOP_SLICE_FILES  := $(ECO_TOP_SLICE_VIEWS)/qsf_slice.lef $(ECO_TOP_SLICE_VIEWS)/qsf_slice_ss.lib \
                        $(ECO_TOP_SLICE_VIEWS)/qsf_slice_ff.lib $(ECO_TOP_SLICE_VIEWS)/qsf_slice_tt.lib
ECO_TOP_FINAL        := $(ECO_TOP_DIR)/12_eco
ECO_TOP_SCENES       := func:SS func:FF shift:SS shift:FF

ECO_TOP_ENV          = FLOW_BLOCK=qsf_top FLOW_DIR=$(ECO_TOP_DIR) FLOW_THREADS=$(THREADS) \
                       FLOW_NETLIST=$(TOP_NETLIST) SLICE_VIEWS=$(ECO_TOP_SLICE_VIEWS) FLOW_HOOK=$(PNR_TOP_HOOK)
ECO_TOP_SETUP        = flow/qsf_top/setup.tcl flow/qsf_top/procs.tcl constraints/qsf_top.sdc \
                       constraints/qsf_top_shift.sdc $(FLOW_LIB) $(ECO_TOP_SLICE_FILES) $(PNR_TOP_HOOK)

# The open tool extracts as sign-off does (flow/eco/extract.tcl).
ECO_TOP_EXTRACT      = FLOW_HOME=$(FLOW_HOME) SLICE_VIEWS=$(ECO_TOP_SLICE_VIEWS) \
                       openroad -no_splash -no_init -threads $(THREADS) -exit flow/eco/extract.tcl

# eco_top_run NAME, COMMAND
define eco_top_run
	@mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	$(2) > $(ECO_TOP_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_TOP_DIR)/logs/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Parasitics of the release
# ----------------------------------------------------------------------------

$(ECO_TOP_DIR)/11_final_spef.sha: $(ECO_TOP_SLICE_FILES) FORCE
	@test -f $(ECO_TOP_START).odb -a -f $(ECO_TOP_START).def || { echo "no routed release top at $(ECO_TOP_START)"; exit 1; }
	$(call content_stamp,$(ECO_TOP_START).def $(ECO_TOP_SLICE_VIEWS)/qsf_slice.lef flow/lib/kit.tcl \
	    flow/eco/extract.tcl,)

$(ECO_TOP_DIR)/11_final.spef: $(ECO_TOP_DIR)/11_final_spef.sha
	$(call eco_top_run,extract_11_final,ECO_DEF=$(ECO_TOP_START).def ECO_SPEF=$@ $(ECO_TOP_EXTRACT))

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

$(ECO_TOP_FINAL).sha: $(ECO_TOP_DIR)/11_final.spef $(ECO_TOP_SLICE_FILES) FORCE
	$(call content_stamp,$(ECO_TOP_START).odb $(ECO_TOP_DIR)/11_final.spef $(ECO_TOP_SETUP) \
	    flow/stages/eco_procs.tcl flow/eco/top_slew.tcl,$(THREADS))

$(ECO_TOP_FINAL).odb: $(ECO_TOP_FINAL).sha
	$(call eco_top_run,12_eco,ECO_START=$(ECO_TOP_START).odb ECO_QUERY_SPEF=$(ECO_TOP_DIR)/11_final.spef \
	    $(ECO_TOP_ENV) $(PNR_RUN) flow/eco/top_slew.tcl)

$(ECO_TOP_DIR)/12_eco_spef.sha: $(ECO_TOP_FINAL).odb FORCE
	$(call content_stamp,$(ECO_TOP_FINAL).def $(ECO_TOP_SLICE_VIEWS)/qsf_slice.lef flow/lib/kit.tcl \
	    flow/eco/extract.tcl,)

$(ECO_TOP_FINAL).spef: $(ECO_TOP_DIR)/12_eco_spef.sha
	$(call eco_top_run,extract_12_eco,ECO_DEF=$(ECO_TOP_FINAL).def ECO_SPEF=$@ $(ECO_TOP_EXTRACT))

# ----------------------------------------------------------------------------
# Figures before and after
# ----------------------------------------------------------------------------
# One session a mode and corner, on the release and on the ECO'd top, each
# with its own extraction.

$(ECO_TOP_DIR)/figures.sha: $(ECO_TOP_FINAL).spef FORCE
	$(call content_stamp,$(ECO_TOP_START).odb $(ECO_TOP_DIR)/11_final.spef $(ECO_TOP_FINAL).odb \
	    $(ECO_TOP_FINAL).spef $(ECO_TOP_SETUP) flow/eco/top_figures.tcl scripts/eco_top_report.py,$(ECO_TOP_SCENES))

$(ECO_TOP_DIR)/reports/12_eco.txt: $(ECO_TOP_DIR)/figures.sha
	@mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	@for scene in $(ECO_TOP_SCENES); do \
	    mode=$${scene%:*}; corner=$${scene#*:}; \
	    for state in before after; do \
	        name=$${state}_$${mode}_$$(echo $$corner | tr A-Z a-z); \
	        if [ $$state = before ]; then odb=$(ECO_TOP_START).odb; spef=$(ECO_TOP_DIR)/11_final.spef; \
	        else odb=$(ECO_TOP_FINAL).odb; spef=$(ECO_TOP_FINAL).spef; fi; \
	        ECO_ODB=$$odb ECO_SPEF=$$spef ECO_FIGURES=$(ECO_TOP_DIR)/reports/figures_$$name.txt \
	        FLOW_MODE=$$mode FLOW_CORNER=$$corner $(ECO_TOP_ENV) $(PNR_RUN) flow/eco/top_figures.tcl \
	            > $(ECO_TOP_DIR)/logs/figures_$$name.log 2>&1 \
	            || { tail -n 30 $(ECO_TOP_DIR)/logs/figures_$$name.log; exit 1; }; \
	    done; \
	done
	python3 scripts/eco_top_report.py --folder $(ECO_TOP_DIR)/reports --scenes $(ECO_TOP_SCENES) > $@.new
	@mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# As the release's gds-top, with the ECO'd slice's GDS.

$(ECO_TOP_DIR)/gds.sha: $(ECO_TOP_FINAL).odb $(ECO_TOP_SLICE_GDS) FORCE
	$(call content_stamp,$(ECO_TOP_FINAL).def $(ECO_TOP_SLICE_GDS) $(ECO_TOP_SLICE_VIEWS)/qsf_slice.lef \
	    flow/stages/gds.py,)

$(ECO_TOP_FINAL).gds: $(ECO_TOP_DIR)/gds.sha
	klayout -zz -r flow/stages/gds.py -rd def_file=$(ECO_TOP_FINAL).def -rd out=$@.new \
	    -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd empty=fakeram_256x64 \
	    -rd lefs="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(abspath $(ECO_TOP_SLICE_VIEWS)/qsf_slice.lef)" \
	    -rd layouts="$(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(ECO_TOP_SLICE_GDS)" \
	    > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }
	@mv $@.new $@
	@tail -n 2 $(ECO_TOP_DIR)/logs/gds.log

eco-top-gds: $(ECO_TOP_FINAL).gds

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, as for the release.

ECO_TOP_VIEWS        := $(ECO_TOP_DIR)/views

$(ECO_TOP_VIEWS)/inputs.sha: $(ECO_TOP_FINAL).spef FORCE
	$(call content_stamp,$(ECO_TOP_FINAL).odb $(ECO_TOP_FINAL).spef $(ECO_TOP_SETUP) \
	    flow/eco/top_views.tcl,)

$(ECO_TOP_VIEWS)/qsf_top.lef: $(ECO_TOP_VIEWS)/inputs.sha
	@mkdir -p $(ECO_TOP_DIR)/logs
	@for corner in SS FF TT; do \
	    start=$$(date +%s); \
	    $(ECO_TOP_ENV) FLOW_CORNER=$$corner $(PNR_RUN) flow/eco/top_views.tcl \
	        > $(ECO_TOP_DIR)/logs/views_$$corner.log 2>&1 \
	        || { tail -n 30 $(ECO_TOP_DIR)/logs/views_$$corner.log; rm -f $@; exit 1; }; \
	    echo "ECO'd top views, $$corner: $$(( $$(date +%s) - start )) s"; \
	done

eco-top-views: $(ECO_TOP_VIEWS)/qsf_top.lef

# ----------------------------------------------------------------------------
# Whole ECO of the top
# ----------------------------------------------------------------------------

eco-top: $(ECO_TOP_DIR)/reports/12_eco.txt $(ECO_TOP_FINAL).gds $(ECO_TOP_VIEWS)/qsf_top.lef

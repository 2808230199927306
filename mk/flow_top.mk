# ============================================================================
# flow_top.mk  Top layout stages on the slice abstract, and checks
# ============================================================================
# The stages follow the stamps of flow.mk: each redoes only when the content
# of its inputs changes. The slice enters by its LEF abstract and its timing
# views, which abstract-slice writes.

.PHONY: floorplan-top gpl-top place-top cts-top grt-top route-top gds-top check-top-floorplan \
        check-top-floorplan-cases picture-top picture-routed-top

TOP_DIR          := $(BUILD)/flow/qsf_top
TOP_NETLIST      := $(TOP_DIR)/synth/qsf_top.v
TOP_SLICE_VIEWS  ?= $(BUILD)/flow/qsf_slice/views
TOP_SLICE_FILES  := $(TOP_SLICE_VIEWS)/qsf_slice.lef $(TOP_SLICE_VIEWS)/qsf_slice_ss.lib \
                    $(TOP_SLICE_VIEWS)/qsf_slice_ff.lib

TOP_STAGE_ENV    = FLOW_BLOCK=qsf_top FLOW_DIR=$(TOP_DIR) FLOW_THREADS=$(THREADS) \
                   FLOW_NETLIST=$(TOP_NETLIST) SLICE_VIEWS=$(TOP_SLICE_VIEWS) FLOW_HOOK=$(PNR_TOP_HOOK) \
                   FLOW_ECO_HOOK=$(PNR_TOP_ECO_HOOK)
TOP_SETUP        = flow/qsf_top/setup.tcl flow/qsf_top/procs.tcl constraints/qsf_top.sdc \
                   constraints/qsf_top_shift.sdc $(FLOW_LIB) $(TOP_SLICE_FILES) $(PNR_TOP_HOOK)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# top_run_stage NAME, SCRIPT
define top_run_stage
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_STAGE_ENV) $(PNR_RUN) flow/stages/$(2).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(TOP_DIR)/logs/$(1).log; exit 1; }
endef

$(TOP_DIR)/1_floorplan.sha: $(TOP_NETLIST) $(TOP_SLICE_FILES) FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_SETUP) flow/qsf_top/floorplan.tcl \
	    flow/stages/top_floorplan.tcl pins/qsf_top.pins,$(THREADS))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.sha
	$(call top_run_stage,1_floorplan,top_floorplan)

# top_stage NAME, PREVIOUS, SCRIPT, BLOCK FILES
define top_stage
$(TOP_DIR)/$(1).sha: $(TOP_DIR)/$(2).odb FORCE
	$$(call content_stamp,$(TOP_DIR)/$(2).odb $(TOP_SETUP) flow/stages/$(3).tcl $(4),$(THREADS))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sha
	$$(call top_run_stage,$(1),$(3))
endef

# The slice's scan swap serves the top unchanged.
$(eval $(call top_stage,2_scan_swap,1_floorplan,scan_swap))
$(eval $(call top_stage,3_global_place,2_scan_swap,top_global_place))
$(eval $(call top_stage,4_scan_stitch,3_global_place,top_scan_stitch))
$(eval $(call top_stage,5_detail_place,4_scan_stitch,top_detail_place))
$(eval $(call top_stage,6_place_repair,5_detail_place,top_place_repair))
$(eval $(call top_stage,7_clock,6_place_repair,top_clock,flow/qsf_top/clock.tcl))
$(eval $(call top_stage,8_shift_hold,7_clock,top_shift_hold))
$(eval $(call top_stage,9_global_route,8_shift_hold,top_global_route))
$(eval $(call top_stage,10_detail_route,9_global_route,top_detail_route))
$(eval $(call top_stage,10_eco,10_detail_route,top_eco,flow/stages/eco_procs.tcl flow/stages/eco_repair.tcl \
    flow/qsf_top/eco.tcl $(PNR_TOP_ECO_HOOK)))
$(eval $(call top_stage,11_final,10_eco,top_final))

floorplan-top: $(TOP_DIR)/1_floorplan.odb
gpl-top:       $(TOP_DIR)/4_scan_stitch.odb
place-top:     $(TOP_DIR)/6_place_repair.odb
cts-top:       $(TOP_DIR)/7_clock.odb
grt-top:       $(TOP_DIR)/9_global_route.odb
route-top:     $(TOP_DIR)/11_final.odb

# ----------------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------------
# The slices come in as their own merged GDS; the SRAMs inside them stay
# empty, since the platform ships no layout of them.

TOP_FINAL      := $(TOP_DIR)/11_final
TOP_SLICE_GDS  ?= $(SLICE_FINAL).gds

$(TOP_DIR)/gds.sha: $(TOP_FINAL).odb $(TOP_SLICE_GDS) FORCE
	$(call content_stamp,$(TOP_FINAL).def $(TOP_SLICE_GDS) flow/stages/gds.py,)

$(TOP_FINAL).gds: $(TOP_DIR)/gds.sha
	klayout -zz -r flow/stages/gds.py -rd def_file=$(TOP_FINAL).def -rd out=$@.new \
	    -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd empty=fakeram_256x64 \
	    -rd lefs="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(abspath $(TOP_SLICE_VIEWS)/qsf_slice.lef)" \
	    -rd layouts="$(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(TOP_SLICE_GDS)" \
	    > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@mv $@.new $@
	@tail -n 2 $(TOP_DIR)/logs/gds.log

gds-top: $(TOP_FINAL).gds

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# Each damaged case must be refused with exit code 1; a check that cannot
# read its inputs ends with 2, which fails here too.

TOP_CHECK_STAGE ?= $(if $(wildcard $(TOP_DIR)/6_place_repair.odb),6_place_repair,1_floorplan)
TOP_CHECK        = python3 scripts/check_top_floorplan.py --settings flow/qsf_top/setup.tcl \
                   --slice-lef $(TOP_SLICE_VIEWS)/qsf_slice.lef

check-top-floorplan: $(TOP_DIR)/$(TOP_CHECK_STAGE).odb
	$(TOP_CHECK) --pins pins/qsf_top.pins --def $(TOP_DIR)/$(TOP_CHECK_STAGE).def

check-top-floorplan-cases: $(TOP_DIR)/$(TOP_CHECK_STAGE).odb
	@for case in tests/cases/topfloor_*.def; do \
	    echo "$$case"; \
	    $(call refused,$(TOP_CHECK) --def $$case); \
	done
	$(call refused,$(TOP_CHECK) --pins tests/cases/topfloor_swapped.pins --def $(TOP_DIR)/$(TOP_CHECK_STAGE).def)
	$(call refused,python3 scripts/check_top_floorplan.py --settings tests/cases/topfloor_high_layers.tcl \
	    --slice-lef $(TOP_SLICE_VIEWS)/qsf_slice.lef --def $(TOP_DIR)/$(TOP_CHECK_STAGE).def)

# ----------------------------------------------------------------------------
# Picture of the placed top
# ----------------------------------------------------------------------------

picture-top: $(TOP_DIR)/6_place_repair.odb
	klayout -zz -r flow/qsf_top/picture.py -rd def_file=$(TOP_DIR)/6_place_repair.def \
	    -rd slice_lef=$(TOP_SLICE_VIEWS)/qsf_slice.lef -rd out=runs/qsf_top_placed.png \
	    -rd width=320 -rd height=820 > $(TOP_DIR)/logs/picture.log 2>&1

picture-routed-top: $(TOP_FINAL).odb
	klayout -zz -r flow/qsf_top/picture.py -rd def_file=$(TOP_FINAL).def \
	    -rd slice_lef=$(TOP_SLICE_VIEWS)/qsf_slice.lef -rd out=runs/qsf_top_routed.png \
	    -rd width=320 -rd height=820 > $(TOP_DIR)/logs/picture_routed.log 2>&1

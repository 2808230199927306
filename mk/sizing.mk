# ============================================================================
# sizing.mk  Cells of each unit, from synthesis with the hierarchy kept
# ============================================================================
# Each level is synthesized twice from the working tree with the flow's own
# script and settings, once flat as the flow does and once with every module
# kept, and the cells of the kept modules are summed into units. Neither
# netlist is laid out.

.PHONY: unit-cells

SIZING_DIR     := $(BUILD)/sizing
SIZING_THREADS ?= 4

# sizing_synth TOP, FOLDER, RUN, FILES, BLACK BOXES
define sizing_synth
$(SIZING_DIR)/$(1)/$(2)/inputs.sha: FORCE
	$$(call content_stamp,$(4) tools/synth.tcl tools/synth_hier.tcl flow/lib/kit.tcl constraints/$(1).sdc,$(5))

$(SIZING_DIR)/$(1)/$(2)/$(1).v: $(SIZING_DIR)/$(1)/$(2)/inputs.sha
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_FILES="$(4)" SYNTH_PARAMETERS="" SYNTH_BLACKBOX="$(5)" \
	SYNTH_THREADS=$(SIZING_THREADS) \
	$(3) > $$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@$$(SYNTH_SUMMARY) $$(@D)/synth.log
endef

$(eval $(call sizing_synth,qsf_slice,flat,$(SYNTH_RUN),$(SLICE_RTL),))
$(eval $(call sizing_synth,qsf_slice,hier,$(SYNTH_HIER_RUN),$(SLICE_RTL),))
$(eval $(call sizing_synth,qsf_top,flat,$(SYNTH_RUN),$(RTL_FILES),qsf_slice))
$(eval $(call sizing_synth,qsf_top,hier,$(SYNTH_HIER_RUN),$(RTL_FILES),qsf_slice))

# The layout netlists are those of the last flow run, which may be of other
# sources than the working tree.
sizing_placed = $(addprefix --placed ,$(wildcard $(BUILD)/flow/$(1)/11_final.v))

unit-cells: $(foreach top,qsf_slice qsf_top,$(foreach kind,flat hier,$(SIZING_DIR)/$(top)/$(kind)/$(top).v))
	python3 scripts/unit_cells.py slice $(SIZING_DIR)/qsf_slice/hier --flat $(SIZING_DIR)/qsf_slice/flat \
	    $(call sizing_placed,qsf_slice) | tee $(SIZING_DIR)/qsf_slice/units.txt
	python3 scripts/unit_cells.py top $(SIZING_DIR)/qsf_top/hier --flat $(SIZING_DIR)/qsf_top/flat \
	    $(call sizing_placed,qsf_top) | tee $(SIZING_DIR)/qsf_top/units.txt

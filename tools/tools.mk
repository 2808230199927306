# ============================================================================
# tools.mk  Commands of the synthesis, layout, simulation and proof tools
# ============================================================================
# The rest of the build names these variables only.

SYNTH_TOOL    := gatesyn
PNR_TOOL      := laypnr
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Reads SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, SYNTH_PARAMETERS,
# SYNTH_BLACKBOX and SYNTH_THREADS from the environment.

SYNTH_RUN     = $(SYNTH_TOOL) tools/synth.tcl

# The log line that gives cells, registers, area and slack.
SYNTH_SUMMARY = grep -h '\[FLOW-040\]'

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# A stage script runs in the layout shell, which takes OpenROAD's commands.

PNR_RUN       = $(PNR_TOOL) -exit -no_init -threads $(THREADS)

# Settings of the layout tool's own, sourced by the top's stages through
# FLOW_HOOK.
PNR_TOP_HOOK  := tools/top_layout.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_RUN       = $(SIM_TOOL) sim

# ----------------------------------------------------------------------------
# Equivalence check
# ----------------------------------------------------------------------------
# $(EQUIV_RUN) TOP NETLIST STAGES FOLDER "PARAMETERS" RTL...
# The netlist is proved against the RTL in functional mode: scan_en held low,
# scan outputs removed from both sides. Exit 0 is the only pass.

EQUIV_RUN     = bash tools/equiv.sh

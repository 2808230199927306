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

# The same with every module kept, for cell counts by unit only.
SYNTH_HIER_RUN = $(SYNTH_TOOL) tools/synth_hier.tcl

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

# Settings of the layout tool's own for the top's routed ECO, sourced by
# its stage through FLOW_ECO_HOOK.
PNR_TOP_ECO_HOOK := tools/top_eco.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_RUN       = $(SIM_TOOL) sim

# Four-state runs without timing, from X, on RTL or a netlist with the
# kit's cell models: $(SIM_UNTIMED) $(SIM_LIST) FILE.f $(SIM_TOP) BENCH +ARGS.
# A list names each cell library after $(SIM_LIBRARY).
SIM_UNTIMED   = $(SIM_RUN) -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4
SIM_LIST      := -f
SIM_TOP       := --top
SIM_LIBRARY   := -v

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------
# $(call SIM_GATE_RUN,TOP,FILES.f) +ARGS. The cell models run untimed, every
# register starts from X, and a failed check or $error ends the run with
# exit 1.

SIM_GATE_RUN  = $(SIM_TOOL) sim -nospecify --threads 4 --top $(1) -f $(2)

# ----------------------------------------------------------------------------
# Compiled simulation
# ----------------------------------------------------------------------------
# $(SIM_COMPILE) --top-module BENCH -j 4 --Mdir DIR FILES builds DIR/VBENCH,
# which takes Verilator's options. The program runs with $(SIM_COMPILE_START)
# to start every register and memory bit from a random value.

SIM_COMPILE       = $(SIM_TOOL) verilate --binary --timing --x-initial unique --x-assign unique \
                    -Wno-fatal -Wno-lint -Wno-style
SIM_COMPILE_START = +verilator+rand+reset+2

# ----------------------------------------------------------------------------
# Equivalence check
# ----------------------------------------------------------------------------
# $(EQUIV_RUN) TOP NETLIST STAGES FOLDER "PARAMETERS" RTL...
# The netlist is proved against the RTL in functional mode: scan_en held low,
# scan outputs removed from both sides. Exit 0 is the only pass.

EQUIV_RUN     = bash tools/equiv.sh

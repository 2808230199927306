# ============================================================================
# qsf_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/qsf_top.limits.toml"
design  = "designs/qsf_top.json"

[vars]
slice = "build/flow/qsf_slice/views"

[files]
synth = "build/flow/qsf_top/synth/qsf_top.v"
def   = "build/flow/qsf_top/final.def"
gds   = "build/flow/qsf_top/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name  = "qsf_slice"
lef   = "$slice/qsf_slice.lef"
lib   = { slow = "$slice/qsf_slice_ss.lib", typical = "$slice/qsf_slice_tt.lib", fast = "$slice/qsf_slice_ff.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/qsf_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qsf_top_shift.sdc"]

# ============================================================================
# qsf_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/qsf_top.limits.toml"
design  = "designs/qsf_top.json"

[files]
synth = "build/flow/qsf_top/synth/qsf_top.v"
def   = "build/flow/qsf_top/final.def"
gds   = "build/flow/qsf_top/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

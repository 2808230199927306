# ============================================================================
# qsf_slice.toml  Sign-off configuration of the directory slice
# ============================================================================

include = "signoff/qsf_slice.limits.toml"
design  = "designs/qsf_slice.json"

[files]
synth = "build/flow/qsf_slice/synth/qsf_slice.v"
def   = "build/flow/qsf_slice/final.def"
gds   = "build/flow/qsf_slice/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# ============================================================================
# qsf_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/qsf_top.limits.toml"
design  = "designs/qsf_top.json"

[vars]
slice = "build/flow/qsf_slice/views"
slice_layout = "build/flow/qsf_slice/11_final"

[files]
synth = "build/flow/qsf_top/synth/qsf_top.v"
def   = "build/flow/qsf_top/11_final.def"
gds   = "build/flow/qsf_top/11_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name  = "qsf_slice"
lef   = "$slice/qsf_slice.lef"
gds   = "$slice_layout.gds"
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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_16"]
reason = "lockup latch where the top's chain 16 passes from ring_clk to core_clk"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The package feeds each rail on M9 at a 50 um pitch. The points below are
# written by scripts/power_sources.py from the routed top (make power-sources).

[power]
sources.VDD = [
    ["M9", 19.876, 24.014], ["M9", 19.876, 72.042], ["M9", 19.876, 120.071],
    ["M9", 19.876, 168.099], ["M9", 19.876, 216.127], ["M9", 19.876, 264.155],
    ["M9", 19.876, 312.184], ["M9", 19.876, 360.212], ["M9", 19.876, 408.240],
    ["M9", 19.876, 456.268], ["M9", 19.876, 504.296], ["M9", 19.876, 552.325],
    ["M9", 19.876, 600.353], ["M9", 19.876, 648.381], ["M9", 19.876, 696.409],
    ["M9", 19.876, 744.438], ["M9", 19.876, 792.466], ["M9", 70.116, 24.014],
    ["M9", 70.116, 72.042], ["M9", 70.116, 120.071], ["M9", 70.116, 168.099],
    ["M9", 70.116, 216.127], ["M9", 70.116, 264.155], ["M9", 70.116, 312.184],
    ["M9", 70.116, 360.212], ["M9", 70.116, 408.240], ["M9", 70.116, 456.268],
    ["M9", 70.116, 504.296], ["M9", 70.116, 552.325], ["M9", 70.116, 600.353],
    ["M9", 70.116, 648.381], ["M9", 70.116, 696.409], ["M9", 70.116, 744.438],
    ["M9", 70.116, 792.466], ["M9", 120.356, 24.014], ["M9", 120.356, 72.042],
    ["M9", 120.356, 120.071], ["M9", 120.356, 168.099], ["M9", 120.356, 216.127],
    ["M9", 120.356, 264.155], ["M9", 120.356, 312.184], ["M9", 120.356, 360.212],
    ["M9", 120.356, 408.240], ["M9", 120.356, 456.268], ["M9", 120.356, 504.296],
    ["M9", 120.356, 552.325], ["M9", 120.356, 600.353], ["M9", 120.356, 648.381],
    ["M9", 120.356, 696.409], ["M9", 120.356, 744.438], ["M9", 120.356, 792.466],
    ["M9", 170.596, 24.014], ["M9", 170.596, 72.042], ["M9", 170.596, 120.071],
    ["M9", 170.596, 168.099], ["M9", 170.596, 216.127], ["M9", 170.596, 264.155],
    ["M9", 170.596, 312.184], ["M9", 170.596, 360.212], ["M9", 170.596, 408.240],
    ["M9", 170.596, 456.268], ["M9", 170.596, 504.296], ["M9", 170.596, 552.325],
    ["M9", 170.596, 600.353], ["M9", 170.596, 648.381], ["M9", 170.596, 696.409],
    ["M9", 170.596, 744.438], ["M9", 170.596, 792.466], ["M9", 220.836, 24.014],
    ["M9", 220.836, 72.042], ["M9", 220.836, 120.071], ["M9", 220.836, 168.099],
    ["M9", 220.836, 216.127], ["M9", 220.836, 264.155], ["M9", 220.836, 312.184],
    ["M9", 220.836, 360.212], ["M9", 220.836, 408.240], ["M9", 220.836, 456.268],
    ["M9", 220.836, 504.296], ["M9", 220.836, 552.325], ["M9", 220.836, 600.353],
    ["M9", 220.836, 648.381], ["M9", 220.836, 696.409], ["M9", 220.836, 744.438],
    ["M9", 220.836, 792.466], ["M9", 271.076, 24.014], ["M9", 271.076, 72.042],
    ["M9", 271.076, 120.071], ["M9", 271.076, 168.099], ["M9", 271.076, 216.127],
    ["M9", 271.076, 264.155], ["M9", 271.076, 312.184], ["M9", 271.076, 360.212],
    ["M9", 271.076, 408.240], ["M9", 271.076, 456.268], ["M9", 271.076, 504.296],
    ["M9", 271.076, 552.325], ["M9", 271.076, 600.353], ["M9", 271.076, 648.381],
    ["M9", 271.076, 696.409], ["M9", 271.076, 744.438], ["M9", 271.076, 792.466],
    ["M9", 296.196, 24.014], ["M9", 296.196, 72.042], ["M9", 296.196, 120.071],
    ["M9", 296.196, 168.099], ["M9", 296.196, 216.127], ["M9", 296.196, 264.155],
    ["M9", 296.196, 312.184], ["M9", 296.196, 360.212], ["M9", 296.196, 408.240],
    ["M9", 296.196, 456.268], ["M9", 296.196, 504.296], ["M9", 296.196, 552.325],
    ["M9", 296.196, 600.353], ["M9", 296.196, 648.381], ["M9", 296.196, 696.409],
    ["M9", 296.196, 744.438], ["M9", 296.196, 792.466],
]
sources.VSS = [
    ["M9", 32.436, 24.014], ["M9", 32.436, 72.042], ["M9", 32.436, 120.071],
    ["M9", 32.436, 168.099], ["M9", 32.436, 216.127], ["M9", 32.436, 264.155],
    ["M9", 32.436, 312.184], ["M9", 32.436, 360.212], ["M9", 32.436, 408.240],
    ["M9", 32.436, 456.268], ["M9", 32.436, 504.296], ["M9", 32.436, 552.325],
    ["M9", 32.436, 600.353], ["M9", 32.436, 648.381], ["M9", 32.436, 696.409],
    ["M9", 32.436, 744.438], ["M9", 32.436, 792.466], ["M9", 82.676, 24.014],
    ["M9", 82.676, 72.042], ["M9", 82.676, 120.071], ["M9", 82.676, 168.099],
    ["M9", 82.676, 216.127], ["M9", 82.676, 264.155], ["M9", 82.676, 312.184],
    ["M9", 82.676, 360.212], ["M9", 82.676, 408.240], ["M9", 82.676, 456.268],
    ["M9", 82.676, 504.296], ["M9", 82.676, 552.325], ["M9", 82.676, 600.353],
    ["M9", 82.676, 648.381], ["M9", 82.676, 696.409], ["M9", 82.676, 744.438],
    ["M9", 82.676, 792.466], ["M9", 107.796, 24.014], ["M9", 107.796, 72.042],
    ["M9", 107.796, 120.071], ["M9", 107.796, 168.099], ["M9", 107.796, 216.127],
    ["M9", 107.796, 264.155], ["M9", 107.796, 312.184], ["M9", 107.796, 360.212],
    ["M9", 107.796, 408.240], ["M9", 107.796, 456.268], ["M9", 107.796, 504.296],
    ["M9", 107.796, 552.325], ["M9", 107.796, 600.353], ["M9", 107.796, 648.381],
    ["M9", 107.796, 696.409], ["M9", 107.796, 744.438], ["M9", 107.796, 792.466],
    ["M9", 158.036, 24.014], ["M9", 158.036, 72.042], ["M9", 158.036, 120.071],
    ["M9", 158.036, 168.099], ["M9", 158.036, 216.127], ["M9", 158.036, 264.155],
    ["M9", 158.036, 312.184], ["M9", 158.036, 360.212], ["M9", 158.036, 408.240],
    ["M9", 158.036, 456.268], ["M9", 158.036, 504.296], ["M9", 158.036, 552.325],
    ["M9", 158.036, 600.353], ["M9", 158.036, 648.381], ["M9", 158.036, 696.409],
    ["M9", 158.036, 744.438], ["M9", 158.036, 792.466], ["M9", 208.276, 24.014],
    ["M9", 208.276, 72.042], ["M9", 208.276, 120.071], ["M9", 208.276, 168.099],
    ["M9", 208.276, 216.127], ["M9", 208.276, 264.155], ["M9", 208.276, 312.184],
    ["M9", 208.276, 360.212], ["M9", 208.276, 408.240], ["M9", 208.276, 456.268],
    ["M9", 208.276, 504.296], ["M9", 208.276, 552.325], ["M9", 208.276, 600.353],
    ["M9", 208.276, 648.381], ["M9", 208.276, 696.409], ["M9", 208.276, 744.438],
    ["M9", 208.276, 792.466], ["M9", 258.516, 24.014], ["M9", 258.516, 72.042],
    ["M9", 258.516, 120.071], ["M9", 258.516, 168.099], ["M9", 258.516, 216.127],
    ["M9", 258.516, 264.155], ["M9", 258.516, 312.184], ["M9", 258.516, 360.212],
    ["M9", 258.516, 408.240], ["M9", 258.516, 456.268], ["M9", 258.516, 504.296],
    ["M9", 258.516, 552.325], ["M9", 258.516, 600.353], ["M9", 258.516, 648.381],
    ["M9", 258.516, 696.409], ["M9", 258.516, 744.438], ["M9", 258.516, 792.466],
    ["M9", 308.756, 24.014], ["M9", 308.756, 72.042], ["M9", 308.756, 120.071],
    ["M9", 308.756, 168.099], ["M9", 308.756, 216.127], ["M9", 308.756, 264.155],
    ["M9", 308.756, 312.184], ["M9", 308.756, 360.212], ["M9", 308.756, 408.240],
    ["M9", 308.756, 456.268], ["M9", 308.756, 504.296], ["M9", 308.756, 552.325],
    ["M9", 308.756, 600.353], ["M9", 308.756, 648.381], ["M9", 308.756, 696.409],
    ["M9", 308.756, 744.438], ["M9", 308.756, 792.466],
]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.meta", "u_core_reset_sync.stable", "u_core_reset_ring.meta", "u_core_reset_ring.stable"]
modes  = ["func"]
reason = "the core reset enters through its synchronizer in core_clk, and through a second one in ring_clk for the top's ring station"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.meta", "u_ring_reset_sync.stable"]
modes  = ["func"]
reason = "the ring reset enters through its own synchronizer in ring_clk"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "scan data moves only in shift mode; in functional mode scan_en holds every chain, so the slices' scan inputs are never selected"

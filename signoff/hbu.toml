# =============================================================================
# hbu.toml : sign-off configuration of the hbu level
# =============================================================================

include = "signoff/hbu.limits.toml"
design  = "design.json"
patience = 3

# -----------------------------------------------------------------------------
# Layout files
# -----------------------------------------------------------------------------
[files]
synth = "build/hbu/1_synth.v"
def   = "build/hbu/6_final.def"
gds   = "build/hbu/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hbu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hbu_shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement, so the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The chip above feeds the block through micro-bumps of 16 um on a pitch of
# 43.2 by 45.8 um, starting 18.29 um east and 24.0 um north of the die's
# south-west corner, with VDD and VSS in a checkerboard.
# That is the usual micro-bump pitch, and every bump over the block carries
# a supply, because its links leave by abutment. Each bump feeds the M9
# straps of its own net that lie under it, at four points along each strap.
[power]
workload = "+test=workload"
sources.VDD = [
    ["M9",   12.42,   18.0], ["M9",   12.42,   22.0], ["M9",   12.42,   26.0], ["M9",   12.42,   30.0],
    ["M9",   18.90,   18.0], ["M9",   18.90,   22.0], ["M9",   18.90,   26.0], ["M9",   18.90,   30.0],
    ["M9",  103.14,   18.0], ["M9",  103.14,   22.0], ["M9",  103.14,   26.0], ["M9",  103.14,   30.0],
    ["M9",  109.62,   18.0], ["M9",  109.62,   22.0], ["M9",  109.62,   26.0], ["M9",  109.62,   30.0],
    ["M9",  187.38,   18.0], ["M9",  187.38,   22.0], ["M9",  187.38,   26.0], ["M9",  187.38,   30.0],
    ["M9",  193.86,   18.0], ["M9",  193.86,   22.0], ["M9",  193.86,   26.0], ["M9",  193.86,   30.0],
    ["M9",   57.78,   63.8], ["M9",   57.78,   67.8], ["M9",   57.78,   71.8], ["M9",   57.78,   75.8],
    ["M9",   64.26,   63.8], ["M9",   64.26,   67.8], ["M9",   64.26,   71.8], ["M9",   64.26,   75.8],
    ["M9",  142.02,   63.8], ["M9",  142.02,   67.8], ["M9",  142.02,   71.8], ["M9",  142.02,   75.8],
    ["M9",  148.50,   63.8], ["M9",  148.50,   67.8], ["M9",  148.50,   71.8], ["M9",  148.50,   75.8],
    ["M9",   12.42,  109.6], ["M9",   12.42,  113.6], ["M9",   12.42,  117.6], ["M9",   12.42,  121.6],
    ["M9",   18.90,  109.6], ["M9",   18.90,  113.6], ["M9",   18.90,  117.6], ["M9",   18.90,  121.6],
    ["M9",  103.14,  109.6], ["M9",  103.14,  113.6], ["M9",  103.14,  117.6], ["M9",  103.14,  121.6],
    ["M9",  109.62,  109.6], ["M9",  109.62,  113.6], ["M9",  109.62,  117.6], ["M9",  109.62,  121.6],
    ["M9",  187.38,  109.6], ["M9",  187.38,  113.6], ["M9",  187.38,  117.6], ["M9",  187.38,  121.6],
    ["M9",  193.86,  109.6], ["M9",  193.86,  113.6], ["M9",  193.86,  117.6], ["M9",  193.86,  121.6],
]
sources.VSS = [
    ["M9",   54.54,   18.0], ["M9",   54.54,   22.0], ["M9",   54.54,   26.0], ["M9",   54.54,   30.0],
    ["M9",   61.02,   18.0], ["M9",   61.02,   22.0], ["M9",   61.02,   26.0], ["M9",   61.02,   30.0],
    ["M9",   67.50,   18.0], ["M9",   67.50,   22.0], ["M9",   67.50,   26.0], ["M9",   67.50,   30.0],
    ["M9",  145.26,   18.0], ["M9",  145.26,   22.0], ["M9",  145.26,   26.0], ["M9",  145.26,   30.0],
    ["M9",  151.74,   18.0], ["M9",  151.74,   22.0], ["M9",  151.74,   26.0], ["M9",  151.74,   30.0],
    ["M9",   15.66,   63.8], ["M9",   15.66,   67.8], ["M9",   15.66,   71.8], ["M9",   15.66,   75.8],
    ["M9",   22.14,   63.8], ["M9",   22.14,   67.8], ["M9",   22.14,   71.8], ["M9",   22.14,   75.8],
    ["M9",   99.90,   63.8], ["M9",   99.90,   67.8], ["M9",   99.90,   71.8], ["M9",   99.90,   75.8],
    ["M9",  106.38,   63.8], ["M9",  106.38,   67.8], ["M9",  106.38,   71.8], ["M9",  106.38,   75.8],
    ["M9",  184.14,   63.8], ["M9",  184.14,   67.8], ["M9",  184.14,   71.8], ["M9",  184.14,   75.8],
    ["M9",  190.62,   63.8], ["M9",  190.62,   67.8], ["M9",  190.62,   71.8], ["M9",  190.62,   75.8],
    ["M9",  197.10,   63.8], ["M9",  197.10,   67.8], ["M9",  197.10,   71.8], ["M9",  197.10,   75.8],
    ["M9",   54.54,  109.6], ["M9",   54.54,  113.6], ["M9",   54.54,  117.6], ["M9",   54.54,  121.6],
    ["M9",   61.02,  109.6], ["M9",   61.02,  113.6], ["M9",   61.02,  117.6], ["M9",   61.02,  121.6],
    ["M9",   67.50,  109.6], ["M9",   67.50,  113.6], ["M9",   67.50,  117.6], ["M9",   67.50,  121.6],
    ["M9",  145.26,  109.6], ["M9",  145.26,  113.6], ["M9",  145.26,  117.6], ["M9",  145.26,  121.6],
    ["M9",  151.74,  109.6], ["M9",  151.74,  113.6], ["M9",  151.74,  117.6], ["M9",  151.74,  121.6],
]

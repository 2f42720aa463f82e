# =============================================================================
# hbu.toml : sign-off configuration of the hbu level
# =============================================================================

include = ["signoff/hbu.limits.toml", "signoff/hbu.power.toml"]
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
# Spare cells
# -----------------------------------------------------------------------------
# The spare groups (spare_*) need no [[allow]] entry. Their outputs are open
# and their inputs are tied low, which the structure, equivalence and RTL
# checks accept, and their flops have no timing path.

# =============================================================================
# hbu_compact_lp.toml : sign-off configuration of the low-power compact derivative
# =============================================================================

# The feed points are those of the worst offset of the chip's bump array
# (doc/integration.rst, Section 12); make lp-check-power-sources derives
# them again from the derivative's floorplan and compares.
include = ["signoff/hbu_compact_lp.limits.toml", "signoff/hbu_compact_lp.power.toml"]
design  = "build/compact_lp/design.json"
patience = 3

# -----------------------------------------------------------------------------
# Layout files
# -----------------------------------------------------------------------------
[files]
synth = "build/compact_lp/1_synth.v"
def   = "build/compact_lp/6_final.def"
gds   = "build/compact_lp/6_final.gds"

# -----------------------------------------------------------------------------
# Ports and pin order of release 1.0
# -----------------------------------------------------------------------------
# The derivative has its own outline and pin positions, so only the ports and
# the edge and order of the pins are held.
[frozen]
start  = "build/hbu/6_final.def"
keep   = ["ports", "pin_order"]
reason = "abutted copies of the derivative meet pin for pin in the order of release 1.0"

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

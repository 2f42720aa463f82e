# =============================================================================
# hbu_1200.toml : sign-off configuration of speed grade 1200
# =============================================================================

# The grade has the outline and supply grid of hbu, so its feed points are
# those of hbu; make g1200-check-power-sources derives them again from the
# grade's own floorplan and compares.
include = ["signoff/hbu_1200.limits.toml", "signoff/hbu.power.toml"]
design  = "build/g1200/design.json"
patience = 3

# -----------------------------------------------------------------------------
# Layout files
# -----------------------------------------------------------------------------
[files]
synth = "build/g1200/1_synth.v"
def   = "build/g1200/6_final.def"
gds   = "build/g1200/6_final.gds"

# -----------------------------------------------------------------------------
# Outline and pins of release 1.0
# -----------------------------------------------------------------------------
# The grade is placed and routed anew, so only what an abutted row sees is
# held: ports, pin shapes, pin order and outline.
[frozen]
start  = "build/hbu/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the slot of release 1.0, so abutted copies of either release line up"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hbu_1200_func.sdc"]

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

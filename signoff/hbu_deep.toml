# =============================================================================
# hbu_deep.toml : sign-off configuration of the deep-list derivative
# =============================================================================

include = ["signoff/hbu_deep.limits.toml", "signoff/hbu_deep.power.toml"]
design  = "build/deep/design.json"
patience = 3

# -----------------------------------------------------------------------------
# Layout files
# -----------------------------------------------------------------------------
[files]
synth = "build/deep/1_synth.v"
def   = "build/deep/6_final.def"
gds   = "build/deep/6_final.gds"

# -----------------------------------------------------------------------------
# Ports and pins of release 1.0
# -----------------------------------------------------------------------------
# The check reads its start with this level's macro views, which have no
# 256x32 bank, so the start is release 1.0's final DEF without its two
# topology banks (make deep-frozen-start); die, rows, pins and every other
# cell are those of release 1.0.
[frozen]
start  = "build/deep/frozen_start.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative drops into the slot of release 1.0, so abutted copies of either release line up"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# Since release 1.7 the derivative is laid out under the slew rule of every
# pin, SRAM inputs included, and both modes read it, so that the electrical
# check holds the SRAM inputs to 227 ps as well.
[[mode]]
name = "func"
sdc  = ["constraints/hbu_func.sdc", "constraints/hbu_slew.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hbu_shift.sdc", "constraints/hbu_slew.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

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

# =============================================================================
# hbu_eco1.toml : sign-off configuration of ECO 1, the late-write flag
# =============================================================================

include = ["signoff/hbu_eco1.limits.toml", "signoff/hbu.power.toml"]
design  = "build/eco1/src/design.json"
patience = 3

# -----------------------------------------------------------------------------
# Layout files
# -----------------------------------------------------------------------------
# The netlist of synthesis comes from the patched RTL, so equivalence
# compares the layout after the ECO with the changed function.
[files]
synth = "build/eco1/1_synth.v"
def   = "build/eco1/6_final.def"
gds   = "build/eco1/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The ECO changes metal and vias only. Every cell stays where release 1.0
# placed it, and the clock tree keeps its cells and sinks but for the spare
# flop that now holds the flag.
[frozen]
start  = "build/hbu/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_59_8"]
reason = "spare_59_8 is the spare flop that holds the late-write flag, and it joins the clock tree as a new sink of the nearest leaf under the control clock gate"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
# The spare groups (spare_*) need no [[allow]] entry. Unused ones have open
# outputs and inputs tied low. The NOR2 that fed bit 106 of the flit register
# before the ECO keeps its cell with an open output.

# =============================================================================
# hbu_eco3.toml : sign-off configuration of ECO 3, SRAM input slew
# =============================================================================

include = ["signoff/hbu_eco3.limits.toml", "signoff/hbu.power.toml"]
design  = "build/eco1/src/design.json"
patience = 3

# -----------------------------------------------------------------------------
# Layout files
# -----------------------------------------------------------------------------
# The function is release 1.1's, so equivalence compares the layout after
# the ECO with the synthesis of the patched RTL in ECO 1's folder.
[files]
synth = "build/eco1/1_synth.v"
def   = "build/eco3/6_final.def"
gds   = "build/eco3/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The ECO changes metal and vias only. Every cell of ECO 2's layout keeps its
# master and place, and the clock tree its cells and sinks.
[frozen]
start = "build/eco2/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# Both modes read the slew rule of every pin, SRAM inputs included, so that
# the electrical check holds the SRAM inputs to 227 ps as well.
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
# outputs and inputs tied low. ECO 1's NOR2 that fed bit 106 of the flit
# register keeps its cell with an open output, and the delay stages of ECO 2
# and the write enable stages of ECO 3 keep their unused inputs on their
# group's tie net.

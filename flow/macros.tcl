# ==============================================================================
# macros.tcl : memory macro masters of the level
# ==============================================================================

set macros {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
if {[info exists ::env(FLOW_MACROS)] && $::env(FLOW_MACROS) ne ""} {
    set macros $::env(FLOW_MACROS)
}

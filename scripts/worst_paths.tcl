# ==============================================================================
# worst_paths.tcl : worst setup and hold endpoints of the final layout
# ==============================================================================

set out    $::env(PATHS_OUT)
set corner $::env(PATHS_CORNER)

# ------------------------------------------------------------------------------
# Design at one corner with extracted parasitics
# ------------------------------------------------------------------------------
foreach library $::env(PATHS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set delay  [expr {$corner eq "FF" ? "min" : "max"}]
set count  [expr {$corner eq "FF" ? 5 : 10}]
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -fields {fanout} -digits 1 > $out

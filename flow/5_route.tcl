# ==============================================================================
# 5_route.tcl : global and detailed routing, fill
# ==============================================================================

set stage   5_route
set corners {slow fast}
source flow/setup.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set_wire_values
restrict_cells

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Signals stay on M2 to M7, and M8 and M9 carry only the supplies.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $build/5_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's LEF states no antenna rules and no diode cell, so this check is
# expected to find nothing.
check_antennas -report_file $build/5_antenna.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
    -output_drc            $build/5_route_drc.rpt \
    -bottom_routing_layer  M2 \
    -top_routing_layer     M7 \
    -verbose               1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------
set extraction_rules $platform/rcx_patterns.rules
repair_routed_timing \
    -setup_margin  5 \
    -hold_margin   8 \
    -extract_args  [list -ext_model_file $extraction_rules] \
    -route_args    [list -bottom_routing_layer M2 -top_routing_layer M7]

# With SLVT cells in the rows every round of the repair above is undone,
# because its trial fill finds no fillers (tools/README.rst). Hold is then
# repaired once more with plain incremental routing.
if {"SLVT" in $vts} {
    extract_parasitics -ext_model_file $extraction_rules
    global_route -start_incremental
    repair_timing -hold -hold_margin 8
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
}

# A level may keep more hold slack at the SRAM inputs.
if {[info exists ::env(FLOW_MACRO_HOLD)] && $::env(FLOW_MACRO_HOLD) ne ""} {
    source flow/macro_hold.tcl
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only, with no decaps, whose M1 shapes could break spacing to
# wires that are already routed.
set fillers {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L}
if {"SLVT" in $vts} {
    lappend fillers FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
filler_placement $fillers
global_connect

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $extraction_rules -for_timing
set parasitics extracted

source flow/checks.tcl
source flow/reports.tcl
detailed_route -check_only -output_drc $build/5_route_check.rpt

save_stage 5_route

# ==============================================================================
# 3_place.tcl : placement stage of hbu
# ==============================================================================

set stage 3_place
source flow/setup.tcl

read_db $build/2_floorplan.odb
read_constraints $func_sdc

# Shift paths run through the same flops as capture, so the scan enable is left
# free here and repair sees both. Reports put the case analysis back.
unset_case_analysis [get_ports scan_en]

set_wire_values
restrict_cells

source flow/spares.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
set place_density 0.60
global_placement -timing_driven -density $place_density
save_stage 3_1_global_place

source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Sign-off asks for a cell at every port that switches, so no port pin
# reaches a register or a long wire directly.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set parasitics placement

source flow/checks.tcl
source flow/reports.tcl

save_stage 3_place

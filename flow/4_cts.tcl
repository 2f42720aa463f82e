# ==============================================================================
# 4_cts.tcl : clock tree and repair at both corners
# ==============================================================================

set stage   4_cts
set corners {slow fast}
source flow/setup.tcl

read_db $build/3_place.odb
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]

set_wire_values
restrict_cells

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Skew is bounded so that the port registers stay within 30 ps of the mean
# arrival, and the slew aim at SS keeps clock pins under 60 ps at TT. The
# SRAM clock pins stay on the clock net, because this tree builder balances
# them with the registers (about 12 ps early at SS) rather than apart.
# A level that spends less on the tree may aim at a slower slew at SS, still
# under 60 ps at TT, and allow more skew (FLOW_CTS_MAX_SLEW, FLOW_CTS_MAX_SKEW,
# in ps).
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_slew 60
if {[info exists ::env(FLOW_CTS_MAX_SLEW)] && $::env(FLOW_CTS_MAX_SLEW) ne ""} {
    set tree_slew $::env(FLOW_CTS_MAX_SLEW)
}
set tree_skew 25
if {[info exists ::env(FLOW_CTS_MAX_SKEW)] && $::env(FLOW_CTS_MAX_SKEW) ne ""} {
    set tree_skew $::env(FLOW_CTS_MAX_SKEW)
}
clock_tree_synthesis \
    -buf_list    $tree_buffers \
    -root_buf    BUFx12_ASAP7_75t_L \
    -max_skew    $tree_skew \
    -max_slew    $tree_slew

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------
# The constraints are read again so that every port delay counts from the
# mean register arrival at each corner, as sign-off reads it.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 12
detailed_placement
global_connect

source flow/decap.tcl

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set parasitics placement

source flow/checks.tcl
source flow/reports.tcl
report_clock_skew > $build/${stage}_skew.rpt

save_stage 4_cts

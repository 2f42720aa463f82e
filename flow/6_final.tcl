# ==============================================================================
# 6_final.tcl : final database, DEF, netlist and parasitics
# ==============================================================================

set stage   6_final
set corners {slow fast}
source flow/setup.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_wire_values
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set extraction_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
read_spef  $build/6_final.spef
set parasitics extracted

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
source flow/reports.tcl
report_clock_skew > $build/${stage}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_limits.rpt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ==============================================================================
# hbu_func.sdc : functional mode at 1.0625 GHz
# ==============================================================================
# A speed grade sets hbu_period_ps and hbu_link_budget_ps before it sources
# this file (hbu_1200_func.sdc); without them the figures of hbu hold.

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
set period [expr {[info exists hbu_period_ps] ? $hbu_period_ps : 941}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Capture and normal operation run with the scan enable low, which selects the
# functional data pin of every scan flop and the enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hbu_common.tcl]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link to the abutted neighbours
set link_inputs  [get_ports {west_flit[*] west_valid east_credit}]
set link_outputs [get_ports {east_flit[*] east_valid west_credit}]
set link_budget  [expr {[info exists hbu_link_budget_ps] ? $hbu_link_budget_ps : 376}]
set_input_delay  {*}$outside -max $link_budget $link_inputs
set_input_delay  {*}$outside -min 0            $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0            $link_outputs

# Reset, strap and scan
set half_period  [expr {0.5 * $period}]
set test_inputs  [get_ports {rst_n unit_id[*] scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $half_period $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $half_period $test_outputs
set_output_delay {*}$outside -min 0            $test_outputs

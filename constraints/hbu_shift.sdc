# ==============================================================================
# hbu_shift.sdc : scan shift at 100 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift holds the scan enable high, so every scan flop loads its scan input and
# every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hbu_common.tcl]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set half_period [expr {0.5 * $period}]
set inputs  [get_ports {west_flit[*] west_valid east_credit rst_n unit_id[*] scan_en scan_in[*]}]
set outputs [get_ports {east_flit[*] east_valid west_credit scan_out[*]}]
set_input_delay  {*}$outside -max $half_period $inputs
set_input_delay  {*}$outside -min 0            $inputs
set_output_delay {*}$outside -max $half_period $outputs
set_output_delay {*}$outside -min 0            $outputs

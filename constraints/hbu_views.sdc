# ==============================================================================
# hbu_views.sdc : clock and derates for the timing models
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# The session sets hbu_period_ps to the period of the functional constraints,
# so that a speed grade's models are written at its own clock.
create_clock -name clk -period $hbu_period_ps [get_ports clk]

# The top sets its own uncertainty on every path that crosses the boundary, so
# none is added here.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_en is left free, so that the model carries its arcs too and the top can
# time both modes.

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# No driving cell is set. The model would count the driver of clk into every
# arc, and the top has its own clock driver.
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they take twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ==============================================================================
# views_period.tcl : clock period of the functional constraints
# ==============================================================================

# The constraints are read in plain Tcl up to their create_clock, which prints
# the period and ends the script. Every timer command before it does nothing,
# so a speed grade's file that sets the period and then sources that of hbu
# gives its own figure.
proc unknown {args} {}

proc create_clock {args} {
    puts [lindex $args [lsearch -exact $args -period]+1]
    exit 0
}

source [lindex $argv 0]
puts stderr "[lindex $argv 0]: no create_clock"
exit 1

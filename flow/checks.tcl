# ==============================================================================
# checks.tcl : legality, supplies and constraint coverage
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------
check_placement -verbose -report_file_name $build/${stage}_check_placement.rpt

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "checks: macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "checks: macro [$inst getName] leaves the core"
    }
    foreach other $macro_boxes {
        lassign $other other_name other_left other_bottom other_right other_top
        if {[$box xMin] < $other_right && [$box xMax] > $other_left &&
            [$box yMin] < $other_top && [$box yMax] > $other_bottom} {
            error "checks: macro [$inst getName] overlaps $other_name"
        }
    }
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "checks: $open_supplies supply pins are not connected"
}
foreach supply {VDD VSS} {
    check_power_grid -net $supply -error_file $build/${stage}_check_power_$supply.rpt
}

# ------------------------------------------------------------------------------
# Constraint coverage
# ------------------------------------------------------------------------------
# Spare flops have their clock pin tied low and no timing paths, so the
# unclocked pins of spare_* instances are struck from the findings. Any other
# line of a section keeps the whole section.
check_setup -verbose > $build/${stage}_check_setup.rpt
set report [open $build/${stage}_check_setup.rpt]
set sections {}
foreach line [split [read $report] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match " *" $line]} {
        lappend sections [list $line]
    } elseif {![llength $sections]} {
        lappend sections [list $line]
    } elseif {![string match "spare_*/CLK" [string trim $line]]} {
        lset sections end [concat [lindex $sections end] [list $line]]
    }
}
close $report
set findings {}
foreach section $sections {
    if {[llength $section] > 1 || ![string match "Warning: There are * unclocked register/latch pins." [lindex $section 0]]} {
        lappend findings {*}$section
    }
}
if {[llength $findings]} {
    error "checks: the constraints leave gaps, see ${stage}_check_setup.rpt"
}

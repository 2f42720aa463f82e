# ==============================================================================
# tapcells.tcl : row cuts, keep-outs and well taps
# ==============================================================================

# Rows stop 2 um short of every macro edge, which keeps cells off the macro
# pins and leaves the channels to their own logic.
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_L

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Tap reach
# ------------------------------------------------------------------------------
# Sign-off wants a tap within 30 um of every cell along its own row, so every
# row piece, short ones beside macros included, is checked for its widest gap.
set tap_reach [ord::microns_to_dbu 30]
set rows_by_y {}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
}
set taps_by_y {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_y [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set far 0
dict for {y pieces} $rows_by_y {
    set taps [expr {[dict exists $taps_by_y $y] ? [lsort -integer [dict get $taps_by_y $y]] : {}}]
    foreach piece $pieces {
        lassign $piece left right
        set inside {}
        foreach x $taps {
            if {$x >= $left && $x <= $right} {
                lappend inside $x
            }
        }
        if {![llength $inside]} {
            incr far
            continue
        }
        set gaps [list [expr {[lindex $inside 0] - $left}] [expr {$right - [lindex $inside end]}]]
        foreach a [lrange $inside 0 end-1] b [lrange $inside 1 end] {
            lappend gaps [expr {($b - $a) / 2}]
        }
        if {[tcl::mathfunc::max {*}$gaps] > $tap_reach} {
            incr far
        }
    }
}
if {$far} {
    error "tapcells: $far row pieces have places over 30 um from a tap"
}

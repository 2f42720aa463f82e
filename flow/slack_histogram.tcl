# ==============================================================================
# slack_histogram.tcl : setup slack of every register endpoint at SS
# ==============================================================================

set corners {slow}
source flow/setup.tcl

set stage $::env(HISTOGRAM_STAGE)
read_db $build/$stage.odb
if {$stage in {4_cts 6_final}} {
    set ::clock_tree_built 1
}
read_constraints $func_sdc
if {$stage in {4_cts 6_final}} {
    set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports scan_en]
set_wire_values

if {$stage eq "6_final"} {
    read_spef $build/6_final.spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
set bin_width 10
set counts [dict create]
set endpoints 0
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] in {SI SE}} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e6} {
        continue
    }
    set bin [expr {int(floor($slack / $bin_width)) * $bin_width}]
    dict incr counts $bin
    incr endpoints
}

# ------------------------------------------------------------------------------
# Cells by threshold voltage
# ------------------------------------------------------------------------------
set vt_counts [dict create SL 0 L 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] && ![string match {FILLER*} $master]
        && ![string match {TAP*} $master] && ![string match {DECAP*} $master]} {
        dict incr vt_counts $flavour
    }
}

set report [open $build/${stage}_slack_histogram.txt w]
puts $report "stage $stage, setup slack at SS of $endpoints register endpoints, bins of $bin_width ps"
puts $report [format "%10s %10s %12s" "from_ps" "endpoints" "cumulative"]
set total 0
foreach bin [lsort -integer [dict keys $counts]] {
    incr total [dict get $counts $bin]
    puts $report [format "%10d %10d %12d" $bin [dict get $counts $bin] $total]
}
puts $report "cells SLVT [dict get $vt_counts SL], LVT [dict get $vt_counts L], RVT [dict get $vt_counts R]"
close $report

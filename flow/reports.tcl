# ==============================================================================
# reports.tcl : timing, area and the stage summary
# ==============================================================================

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/${stage}_hold.rpt
report_cell_usage -verbose > $build/${stage}_cells.rpt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set slvt_cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isFiller]} {
        continue
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set summary [open $build/${stage}_summary.txt w]
puts $summary [format "%-24s %s"   design          $top]
puts $summary [format "%-24s %s"   stage           $stage]
puts $summary [format "%-24s %s"   mode            "func, corners $corners, $parasitics parasitics"]
puts $summary [format "%-24s %d"   cells           $cells]
puts $summary [format "%-24s %.1f" cell_area_um2   $cell_area]
puts $summary [format "%-24s %.1f" macro_area_um2  $macro_area]
puts $summary [format "%-24s %.1f" core_area_um2   $core_area]
puts $summary [format "%-24s %.1f" utilization_pct $utilization]
puts $summary [format "%-24s %.1f" slvt_pct        [expr {100.0 * $slvt_cells / $cells}]]
puts $summary [format "%-24s %.1f" setup_wns_ps    [worst_slack -max]]
puts $summary [format "%-24s %.1f" setup_tns_ps    [total_negative_slack -max]]
puts $summary [format "%-24s %.1f" hold_wns_ps     [worst_slack -min]]
puts $summary [format "%-24s %.1f" hold_tns_ps     [total_negative_slack -min]]
foreach corner $corners {
    puts $summary [format "%-24s %.1f" hold_wns_${corner}_ps [worst_slack -min -corner $corner]]
}
close $summary

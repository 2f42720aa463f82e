# ==============================================================================
# leakage.tcl : leakage of the cells by threshold voltage
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
set lib_dir  $platform/lib/NLDM
set build    $::env(BUILD_DIR)
set corner   $::env(LEAKAGE_CORNER)
set report   $::env(LEAKAGE_REPORT)

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
foreach vt $::env(FLOW_VTS) {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_db $build/6_final.odb
read_sdc $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Leakage by threshold voltage
# ------------------------------------------------------------------------------
# Leakage does not depend on the activity but for its state, so the timer's
# default toggle rates serve. Macros and cells without a Liberty view (decaps,
# fill, taps) are left out.
set flavours {_SL SLVT _L LVT _R RVT}
set totals {SLVT 0.0 LVT 0.0 RVT 0.0}
set counts {SLVT 0 LVT 0 RVT 0}
foreach vt {SLVT LVT RVT} {
    set cells($vt) {}
}
set timed {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![dict exists $timed $master]} {
        dict set timed $master [expr {![catch {get_lib_cells */$master} found] && [llength $found]}]
    }
    if {![dict get $timed $master]} {
        continue
    }
    foreach {suffix vt} $flavours {
        if {[string match *$suffix $master]} {
            lappend cells($vt) $inst
            break
        }
    }
}
set out [open $report w]
puts $out [format "%-6s %8s %12s" vt cells leakage_uw]
set sum 0.0
set all 0
foreach vt {SLVT LVT RVT} {
    set leakage 0.0
    if {[llength $cells($vt)]} {
        set table [file rootname $report]_$vt.rpt
        report_power -instances $cells($vt) -digits 6 > $table
        set lines [open $table]
        while {[gets $lines line] >= 0} {
            if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> internal switching cell_leakage total] &&
                [string is double -strict $cell_leakage]} {
                set leakage [expr {$leakage + $cell_leakage}]
            }
        }
        close $lines
    }
    set sum [expr {$sum + $leakage}]
    incr all [llength $cells($vt)]
    puts $out [format "%-6s %8d %12.2f" $vt [llength $cells($vt)] [expr {$leakage * 1e6}]]
}
puts $out [format "%-6s %8d %12.2f" all $all [expr {$sum * 1e6}]]
close $out

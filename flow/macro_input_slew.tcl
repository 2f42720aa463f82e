# ==============================================================================
# macro_input_slew.tcl : slew at every SRAM input pin at SS
# ==============================================================================

# The macros' Liberty states their slew limit as default_max_transition,
# which the timer applies to output pins alone, so their inputs are read
# here against it. The parasitics are sign-off's of the SS corner.
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
set lib_dir  $platform/lib/NLDM
set build    $::env(BUILD_DIR)
set spef     $::env(SLEW_SPEF)
set report   $::env(SLEW_REPORT)
set limit    $::env(SLEW_LIMIT)

foreach vt $::env(FLOW_VTS) {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
read_spef $spef

# ------------------------------------------------------------------------------
# SRAM input pins
# ------------------------------------------------------------------------------
set rows {}
foreach inst [get_cells *] {
    if {![string match fakeram* [get_property $inst ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        set driver_cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "none"}]
        lappend rows [list $slew [get_full_name $pin] $driver_cell]
    }
}
if {![llength $rows]} {
    error "macro_input_slew: no SRAM input pin found"
}

set over 0
set out [open $report w]
puts $out [format "%-32s %-22s %9s" pin driver slew_ps]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row slew name driver
    if {$slew > $limit} {
        incr over
    }
    if {$slew > $limit || [incr listed] <= 10} {
        puts $out [format "%-32s %-22s %9.1f" $name $driver $slew]
    }
}
puts $out [format "%d of %d SRAM input pins over %.1f ps at SS" $over [llength $rows] $limit]
close $out
if {$over} {
    error "macro_input_slew: $over SRAM input pins over $limit ps at SS, see $report"
}

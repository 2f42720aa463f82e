# ==============================================================================
# macro_clock_slew.tcl : slew and arrival at every macro clock pin, one corner
# ==============================================================================

# One corner is loaded in a run, with the parasitics that sign-off extracted
# for it, so that no corner's delays mix with another's.
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
set lib_dir  $platform/lib/NLDM
set build    $::env(BUILD_DIR)
set corner   $::env(SLEW_CORNER)
set spef     $::env(SLEW_SPEF)
set report   $::env(SLEW_REPORT)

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
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The arrival of the registers is their mean, for the balance of each macro
# against the registers around it.
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
if {$count == 0} {
    error "macro_clock_slew: no register clock pin found"
}
set mean [expr {$sum / $count}]

set out [open $report w]
puts $out [format "%-16s %-22s %8s %8s %9s %9s %11s" macro driver rise_ps fall_ps arrival_ps vs_mean_ps distance_um]
set found 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match fakeram* $master]} {
        continue
    }
    set pin [get_pins [get_full_name $inst]/clk]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set arrival [get_property $pin arrival_max_rise]
    # Distance from the driving cell's origin to the clock pin, in x plus y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[[$block findInst [get_full_name $inst]] findITerm clk] getBBox]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] x y
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
    puts $out [format "%-16s %-22s %8.1f %8.1f %9.1f %+9.1f %11.2f" [get_full_name $inst] $driver_cell $rise $fall \
                   $arrival [expr {$arrival - $mean}] $distance]
    incr found
}
puts $out [format "registers %d, mean clock arrival %.1f ps, corner %s" $count $mean $corner]
close $out
# Every macro instance of the layout must have been reported.
set expected 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        incr expected
    }
}
if {$expected == 0 || $found != $expected} {
    error "macro_clock_slew: $found macro clock pins found, $expected macros in the layout"
}

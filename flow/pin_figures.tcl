# ==============================================================================
# pin_figures.tcl : slew and slack of listed pins at one corner
# ==============================================================================
# Reads the final layout of BUILD_DIR with the parasitics FIGURES_SPEF of the
# corner FIGURES_CORNER (SS or FF), the libraries of that corner alone, and
# writes for every pin of FIGURES_PINS its slew and its worst slack: setup at
# SS, hold at FF. A macro pin ends its paths, any other pin is timed through.
# A pin that the layout lacks gets "-", as the stage inputs before an ECO.

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
set lib_dir  $platform/lib/NLDM
set corner   $::env(FIGURES_CORNER)
if {$corner ni {SS FF}} {
    error "pin_figures: corner $corner is neither SS nor FF"
}
foreach vt $::env(FLOW_VTS) {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
# The SRAM macros have one typical view, which serves every corner.
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach rule $::env(FIGURES_RULES) {
    read_sdc $rule
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(FIGURES_SPEF)

set names {}
set channel [open $::env(FIGURES_PINS) r]
while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
close $channel
if {![llength $names]} {
    error "pin_figures: $::env(FIGURES_PINS) lists no pin"
}

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set out [open $::env(FIGURES_OUTPUT) w]
puts $out [join [list pin slew_ps [expr {$corner eq "SS" ? "setup_ps" : "hold_ps"}]] \t]
foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        puts $out [join [list $name - -] \t]
        continue
    }
    set slew [format %.1f [get_property $pin slew_max]]
    set slack -
    if {[get_property $pin direction] eq "input"} {
        set way [expr {[string match u_*.u_macro/* $name] ? "-to" : "-through"}]
        set path [find_timing_paths $way $pin -path_delay $delay]
        if {[llength $path]} {
            set slack [format %.1f [get_property $path slack]]
        }
    }
    puts $out [join [list $name $slew $slack] \t]
}
puts $out end
close $out

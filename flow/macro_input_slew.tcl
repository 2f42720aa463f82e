# ==============================================================================
# macro_input_slew.tcl : slew at every SRAM input pin at SS
# ==============================================================================

# The macros' Liberty states their slew limit as default_max_transition,
# which the timer applies to output pins alone, so their inputs are read
# here against it. The parasitics are sign-off's of the SS corner.
#
# A level under the slew rule (constraints/hbu_slew.sdc) names its files in
# SLEW_RULE_SDC and sets SLEW_RULE_REQUIRED. The rule is then read back from
# the timer: a limit under 1 ps is a rule written in nanoseconds in
# constraints that are in picoseconds (design review, DR-27), a limit over
# SLEW_LIMIT is looser than the macros' range, and every pin of the design
# must keep to it.
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
set lib_dir  $platform/lib/NLDM
set build    $::env(BUILD_DIR)
set spef     $::env(SLEW_SPEF)
set report   $::env(SLEW_REPORT)
set limit    $::env(SLEW_LIMIT)
set rules    [expr {[info exists ::env(SLEW_RULE_SDC)] ? $::env(SLEW_RULE_SDC) : {}}]
set required [expr {[info exists ::env(SLEW_RULE_REQUIRED)] && $::env(SLEW_RULE_REQUIRED) eq "1"}]
if {$required && ![llength $rules]} {
    error "macro_input_slew: the level is under the slew rule, but SLEW_RULE_SDC names no file"
}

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
foreach rule $rules {
    read_sdc $rule
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
read_spef $spef

# ------------------------------------------------------------------------------
# Slew rule read back
# ------------------------------------------------------------------------------
# The timer's limit on the most critical pin, in the constraints' unit (ps)
set faults {}
# Items that failed, as the report's MISS lines give them: item, figure, unit
set misses {}
if {[llength $rules]} {
    set rule_limit [format %.3f [sta::max_slew_check_limit]]
    set rule_over  [sta::max_slew_violation_count]
    set rule_line [format "slew rule of %s read back as %.3f ps; %d pins of the design over it" \
                       [join $rules {, }] $rule_limit $rule_over]
    if {$rule_limit < 1.0} {
        lappend faults "slew rule read back as $rule_limit ps, under 1 ps: a limit in nanoseconds"
        lappend misses [list slew-rule-limit $rule_limit ps]
    } elseif {$rule_limit > $limit} {
        lappend faults "slew rule read back as $rule_limit ps, over the $limit ps of the macros' range"
        lappend misses [list slew-rule-limit $rule_limit ps]
    }
    if {$rule_over} {
        lappend faults "$rule_over pins over the slew rule of $rule_limit ps"
        lappend misses [list slew-rule-pins $rule_over pins]
    }
} else {
    set rule_line "no slew rule read (the level is laid out without it)"
}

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
        lappend misses [list $name [format %.1f $slew] ps]
    }
    if {$slew > $limit || [incr listed] <= 10} {
        puts $out [format "%-32s %-22s %9.1f" $name $driver $slew]
    }
}
puts $out [format "%d of %d SRAM input pins over %.1f ps at SS" $over [llength $rows] $limit]
puts $out $rule_line
foreach fault $faults {
    puts $out "FAIL  $fault"
}
# Closing lines, written only when every pin has been read (scripts/own_report.py)
foreach miss $misses {
    puts $out [format "MISS  %s %s %s" {*}$miss]
}
puts $out [format "END  check-macro-input-slew %s %d misses" \
               [expr {[llength $misses] ? "FAIL" : "PASS"}] [llength $misses]]
close $out
if {$over} {
    lappend faults "$over SRAM input pins over $limit ps at SS"
}
if {[llength $faults]} {
    error "macro_input_slew: [join $faults {; }], see $report"
}

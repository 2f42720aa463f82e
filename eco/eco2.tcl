# ==============================================================================
# eco2.tcl : hold delay at the SRAM write data inputs, metal only
# ==============================================================================

set stage   6_final
set corners {slow fast}
source flow/setup.tcl

set start $::env(START_DIR)
read_db $start/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/hbu_func.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set log   [open $build/eco2_changes.txt w]

proc note {text} {
    puts $::log $text
    puts "eco2: $text"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    return $inst
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {dbu} {
    format %.2f [ord::dbu_to_microns $dbu]
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The pins come from the SRAM hold check on sign-off's extraction of release
# 1.1. Sign-off reads up to 5.7 ps less hold than the flow on the SRAM inputs,
# so the stage holds every touched path to the bar plus that gap on its own
# extraction.
set pin_file  $::env(ECO2_PINS)
set forms     $::env(ECO2_FORMS)
set groups    $::env(ECO2_GROUPS)
set flow_bar  $::env(ECO2_FLOW_BAR)
set whole     $::env(ECO2_WHOLE_NETS)

# The macros' Liberty gives this limit as its default_max_transition, which
# the timer does not apply to their input pins, so the stage checks it.
set macro_slew_limit 227.0

# Inputs that carry the signal and whether the cell inverts. The other inputs
# stay on the group's tie net, which is low. OAI21 is no inverter with a tied
# input, since its output is then stuck at 1.
set kinds {
    INVx2   {inputs {A}     inverts 1}
    NAND2x1 {inputs {A B}   inverts 1}
    NOR2x1  {inputs {A}     inverts 1}
    AOI21x1 {inputs {B}     inverts 1}
    AO22x1  {inputs {A1 A2} inverts 0}
}
dict for {label form} $forms {
    set inversions 0
    foreach kind $form {
        if {![dict exists $kinds $kind]} {
            error "eco2: $kind is not a delay stage"
        }
        incr inversions [dict get $kinds $kind inverts]
    }
    if {$inversions % 2} {
        error "eco2: form {$form} inverts"
    }
}

# ------------------------------------------------------------------------------
# Pins under the bar and their nets
# ------------------------------------------------------------------------------
set listed {}
set channel [open $pin_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+([-+]?[0-9.]+)$} $line -> instance pin slack]} {
        error "eco2: unread line in $pin_file: $line"
    }
    lappend listed [list $instance $pin $slack]
}
close $channel
if {![llength $listed]} {
    error "eco2: $pin_file lists no pin"
}

# Each listed pin's net is fixed at once: every position copy pin on it
# moves behind the delay, so that no copy's wire gets faster when another
# pin leaves it. On the nets named in ECO2_WHOLE_NETS every other load moves
# too, where the branch left on the driver would lose its hold margin.
set fixes {}
foreach entry [lsort -real -index 2 $listed] {
    lassign $entry instance pin slack
    set iterm [[find_inst $instance] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco2: $instance/$pin has no net"
    }
    set net [$iterm getNet]
    if {[dict exists $fixes [$net getName]]} {
        continue
    }
    regsub -all {[^A-Za-z0-9]+} [string trimright $pin \]] _ label
    set driver {}
    set moved {}
    set kept {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        } elseif {[regexp {^u_pos\d+\.u_macro$} [[$other getInst] getName]] || $label in $whole} {
            lappend moved $other
        } else {
            lappend kept $other
        }
    }
    if {$driver eq ""} {
        error "eco2: net [$net getName] has no driver"
    }
    dict set fixes [$net getName] [dict create net $net driver $driver moved $moved kept $kept slack $slack \
                                       label $label]
    note [format "net %-10s driver %-22s moves %s, keeps %s" [$net getName] \
              [[$driver getInst] getName]/[[$driver getMTerm] getName] \
              [join [lmap it $moved {format %s/%s [[$it getInst] getName] [[$it getMTerm] getName]}] {, }] \
              [join [lmap it $kept {format %s/%s [[$it getInst] getName] [[$it getMTerm] getName]}] {, }]]
}
set labels [lmap fix [dict values $fixes] {dict get $fix label}]
if {[lsort $labels] ne [lsort [dict keys $forms]]} {
    error "eco2: the nets to fix ($labels) and the forms ([dict keys $forms]) differ"
}

# ------------------------------------------------------------------------------
# Free spare cells of the groups in reach
# ------------------------------------------------------------------------------
# A spare cell is free while every input is on its group's tie net and its
# output is open. Groups that hold a used cell belong to an earlier ECO.
set free {}
foreach group $groups {
    set tie [$block findNet spare_${group}_tie]
    if {$tie eq "NULL"} {
        error "eco2: no spare group $group"
    }
    set cells {}
    foreach iterm [$tie getITerms] {
        set inst [$iterm getInst]
        if {[regexp "^spare_${group}_\\d+$" [$inst getName]] && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    foreach inst $cells {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne $tie} {
                set open 0
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set open 0
            }
        }
        if {!$open} {
            error "eco2: group $group holds the used cell [$inst getName]"
        }
        set kind [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
        if {[dict exists $kinds $kind]} {
            dict lappend free $kind $inst
        }
    }
}
note "free spare cells in groups $groups: [join [lmap {kind cells} $free {format "%s %d" $kind [llength $cells]}] {, }]"

# Takes the free cell of a kind nearest the anchors, by the sum of Manhattan
# distances.
proc take_spare {kind anchors} {
    set best {}
    foreach inst [expr {[dict exists $::free $kind] ? [dict get $::free $kind] : {}}] {
        lassign [center_of $inst] x y
        set distance 0
        foreach anchor $anchors {
            lassign $anchor ax ay
            incr distance [expr {abs($x - $ax) + abs($y - $ay)}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco2: no free spare $kind in groups $::groups"
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    return $best
}

# ------------------------------------------------------------------------------
# Timing before the change
# ------------------------------------------------------------------------------
# The flow's extraction of the start layout gives the figures before.
read_spef $start/6_final.spef

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A macro pin ends its paths, and a buffer input is timed through to the
# macro pins behind it. The slew is the worst of both corners, which is SS.
proc pin_figures {name} {
    set pin [get_pins $name]
    set way [expr {[string match u_*.u_macro/* $name] ? "-to" : "-through"}]
    set hold  [get_property [find_timing_paths $way $pin -path_delay min -corner fast] slack]
    set setup [get_property [find_timing_paths $way $pin -path_delay max -corner slow] slack]
    set slew  [get_property $pin slew_max]
    return [list [format %.1f $hold] [format %.1f $setup] [format %.1f $slew]]
}

set watched {}
dict for {name fix} $fixes {
    foreach iterm [concat [dict get $fix moved] [dict get $fix kept]] {
        lappend watched [pin_name $iterm]
    }
}
set before {}
foreach name $watched {
    dict set before $name [pin_figures $name]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# The global route of the whole design gives the guides of the untouched
# nets, as in the routing stage.
set_global_routing_layer_adjustment M2-M7 0.25
global_route
global_route -start_incremental

set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    note [format "%-22s %-4s %s" [$inst getName] $pin [$net getName]]
}

set used {}
dict for {name fix} $fixes {
    set form [dict get $forms [dict get $fix label]]
    set anchors [lmap iterm [dict get $fix moved] {lrange [$iterm getAvgXY] 1 2}]
    set source [dict get $fix net]
    touch $source

    # Stages in series from the net of the driver to the moved pins
    set stage_number 0
    foreach kind $form {
        set inst [take_spare $kind $anchors]
        $inst setDoNotTouch 0
        lappend used $inst
        incr stage_number
        set output [new_net eco2_[dict get $fix label]_$stage_number]
        foreach pin [dict get $kinds $kind inputs] {
            wire $inst $pin $source
        }
        wire $inst Y $output
        lassign [center_of $inst] x y
        note [format "stage %d of %-10s %-8s %-14s at (%s, %s)" $stage_number $name $kind [$inst getName] \
                  [microns $x] [microns $y]]
        set source $output
    }
    foreach iterm [dict get $fix moved] {
        wire [$iterm getInst] [[$iterm getMTerm] getName] $source
    }
    dict set fixes $name output $source
}

foreach inst $used {
    $inst setDoNotTouch 1
}
note "spare cells used: [join [lmap inst $used {$inst getName}] {, }]"

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "nets routed again: [join [lsort [lmap net $touched {$net getName}]] {, }]"

global_route -end_incremental
detailed_route \
    -output_drc            $build/eco2_route_drc.rpt \
    -bottom_routing_layer  M2 \
    -top_routing_layer     M7 \
    -verbose               1

set faults [check_wiring]
if {$faults} {
    error "eco2: $faults wiring faults after routing"
}
detailed_route -check_only -output_drc $build/eco2_check.rpt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------
set extraction_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
read_spef  $build/6_final.spef
set parasitics extracted

source flow/reports.tcl
report_clock_skew > $build/${stage}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_limits.rpt
set over_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$over_limits} {
    error "eco2: $over_limits pins over the slew or capacitance limit, see ${stage}_limits.rpt"
}

# Every pin that left the driver's net and every pin that stayed on it, hold
# at FF, setup and slew at SS, before and after, with the full paths beside.
# The spare inputs on the driver's net are timed as part of the stage.
file delete $build/eco2_paths.rpt
set table [open $build/eco2_paths.txt w]
puts $table [format "%-26s %-8s %9s %9s %10s %10s %9s %9s" pin net hold_before hold_after setup_before setup_after \
                 slew_before slew_after]
set short {}
set slow {}
dict for {name fix} $fixes {
    foreach iterm [concat [dict get $fix moved] [dict get $fix kept]] {
        set pin [pin_name $iterm]
        lassign [dict get $before $pin] hold_before setup_before slew_before
        lassign [pin_figures $pin] hold_after setup_after slew_after
        puts $table [format "%-26s %-8s %9s %9s %10s %10s %9s %9s" $pin $name $hold_before $hold_after \
                         $setup_before $setup_after $slew_before $slew_after]
        if {$hold_after < $flow_bar} {
            lappend short "$pin $hold_after ps"
        }
        if {[string match u_*.u_macro/* $pin] && $slew_after > $macro_slew_limit} {
            lappend slow "$pin $slew_after ps"
        }
        set way [expr {[string match u_*.u_macro/* $pin] ? "-to" : "-through"}]
        report_checks $way [get_pins $pin] -path_delay min -corner fast -fields {slew cap} -digits 1 >> $build/eco2_paths.rpt
        report_checks $way [get_pins $pin] -path_delay max -corner slow -fields {slew cap} -digits 1 >> $build/eco2_paths.rpt
    }
}
puts $table [format "%-35s %9s %9.1f %10s %10.1f" "worst of the block" {} [worst_slack -min -corner fast] {} \
                 [worst_slack -max -corner slow]]
close $table
close $log

if {[llength $slow]} {
    error "eco2: SRAM pins over the slew limit of $macro_slew_limit ps at SS: [join $slow {, }]"
}
if {[llength $short]} {
    error "eco2: paths under +$flow_bar ps of hold at FF on the flow's extraction: [join $short {, }]"
}

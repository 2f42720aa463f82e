# ==============================================================================
# eco3.tcl : SRAM input slew within the macros' characterized range, metal only
# ==============================================================================
# On the routed layout of ECO 2, every listed SRAM input pin leaves the net of
# its driver and moves behind a stage of its own, made of free spare cells.
# The driver then sees the stage inputs on a short net in place of the macro
# pins and their wire. No cell is added, removed, moved or resized: the
# stages are spare cells that stand in the rows since release 1.0.

set stage   6_final
set corners {slow fast}
source flow/setup.tcl

set start $::env(START_DIR)
read_db $start/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/hbu_func.sdc
read_sdc constraints/hbu_slew.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set log   [open $build/eco3_changes.txt w]

proc note {text} {
    puts $::log $text
    puts "eco3: $text"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco3: no instance $name"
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

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# ECO3_PINS lists the SRAM input pins over 227 ps at SS on sign-off's
# extraction of ECO 2 (make eco3-pins-check compares the list with that
# report). ECO3_FORMS gives each pin's macro its stage, and ECO3_ANCHORS
# where the stage stands: beside the macro pin (pin) or beside the driver
# (driver), where the stage and not the driver then carries the long wire.
# ECO3_SLEW_BAR is the limit of every touched pin at SS on the flow's
# extraction: 227 ps less the largest amount by which sign-off's slew
# exceeded the flow's at the touched pins, never above 227 ps.
set pins     $::env(ECO3_PINS)
set forms    $::env(ECO3_FORMS)
set anchors  $::env(ECO3_ANCHORS)
set slew_bar $::env(ECO3_SLEW_BAR)

# The rule of constraints/hbu_slew.sdc, and the bar may not exceed it.
set rule_limit 227.0
if {![string is double -strict $slew_bar] || $slew_bar > $rule_limit || $slew_bar <= 0} {
    error "eco3: slew bar $slew_bar ps is not in (0, $rule_limit] ps"
}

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
dict for {macro form} $forms {
    set inversions 0
    foreach kind $form {
        if {![dict exists $kinds $kind]} {
            error "eco3: $kind is not a stage"
        }
        incr inversions [dict get $kinds $kind inverts]
    }
    if {$inversions % 2} {
        error "eco3: form {$form} of $macro inverts"
    }
    if {![dict exists $anchors $macro] || [dict get $anchors $macro] ni {pin driver}} {
        error "eco3: $macro has no anchor pin or driver"
    }
}

# ------------------------------------------------------------------------------
# Pins, their nets and drivers
# ------------------------------------------------------------------------------
set fixes {}
foreach name $pins {
    if {![regexp {^(u_[a-z0-9]+)\.u_macro/(\S+)$} $name -> macro pin]} {
        error "eco3: $name is no SRAM pin"
    }
    set iterm [[find_inst $macro.u_macro] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco3: $name has no net"
    }
    if {![dict exists $forms $macro]} {
        error "eco3: no form for $macro"
    }
    set net [$iterm getNet]
    set driver {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq ""} {
        error "eco3: net [$net getName] has no driver"
    }
    dict set fixes $name [dict create macro $macro iterm $iterm net $net driver $driver]
    note [format "pin %-26s net %-10s driver %s (%s)" $name [$net getName] [pin_name $driver] \
              [[[$driver getInst] getMaster] getName]]
}
if {[lsort [dict keys $forms]] ne [lsort -unique [lmap fix [dict values $fixes] {dict get $fix macro}]]} {
    error "eco3: the macros of the pins and those of the forms ([dict keys $forms]) differ"
}

# ------------------------------------------------------------------------------
# Free spare cells
# ------------------------------------------------------------------------------
# A spare cell is free while every input is on its group's tie net and its
# output is open. Cells that ECO 1 and ECO 2 used are left as they are; free
# cells of any group may serve.
set free {}
set used_before {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        continue
    }
    set tie [$block findNet spare_${group}_tie]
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
        lappend used_before [$inst getName]
        continue
    }
    set kind [regsub {_ASAP7.*} $master {}]
    if {[dict exists $kinds $kind]} {
        dict lappend free $kind $inst
    }
}
note "spare cells in use before: [join [lsort -dictionary $used_before] {, }]"
note "free spare cells: [join [lmap {kind cells} $free {format "%s %d" $kind [llength $cells]}] {, }]"

# Takes the free cell of a kind nearest the anchor.
proc take_spare {kind anchor} {
    set best {}
    lassign $anchor ax ay
    foreach inst [expr {[dict exists $::free $kind] ? [dict get $::free $kind] : {}}] {
        lassign [center_of $inst] x y
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco3: no free spare $kind"
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    return $best
}

# ------------------------------------------------------------------------------
# Timing before the change
# ------------------------------------------------------------------------------
# The flow's extraction of the start layout gives the figures before. Slew is
# the worst of both corners, which is SS.
read_spef $start/6_final.spef

proc pin_figures {name} {
    set pin [get_pins $name]
    set way [expr {[string match u_*.u_macro/* $name] ? "-to" : "-through"}]
    set hold  [get_property [find_timing_paths $way $pin -path_delay min -corner fast] slack]
    set setup [get_property [find_timing_paths $way $pin -path_delay max -corner slow] slack]
    set slew  [get_property $pin slew_max]
    return [list [format %.1f $hold] [format %.1f $setup] [format %.1f $slew]]
}

set before {}
set drivers {}
dict for {name fix} $fixes {
    dict set before $name [pin_figures $name]
    set driver [pin_name [dict get $fix driver]]
    if {$driver ni $drivers} {
        lappend drivers $driver
        dict set before $driver [list - - [format %.1f [get_property [get_pins $driver] slew_max]]]
    }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# The global route of the whole design gives the guides of the untouched
# nets, as in the routing stage.
set_global_routing_layer_adjustment M2-M7 0.25
global_route
global_route -start_incremental

set fillers_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]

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
set stage_pins {}
dict for {name fix} $fixes {
    set macro [dict get $fix macro]
    set form [dict get $forms $macro]
    if {[dict get $anchors $macro] eq "pin"} {
        set anchor [lrange [[dict get $fix iterm] getAvgXY] 1 2]
    } else {
        set anchor [lrange [[dict get $fix driver] getAvgXY] 1 2]
    }
    set source [dict get $fix net]
    touch $source

    set stage_number 0
    foreach kind $form {
        set inst [take_spare $kind $anchor]
        $inst setDoNotTouch 0
        lappend used $inst
        incr stage_number
        regsub -all {[^A-Za-z0-9]+} [string trimright $name \]] _ label
        set output [new_net eco3_${label}_$stage_number]
        foreach pin [dict get $kinds $kind inputs] {
            wire $inst $pin $source
            lappend stage_pins [$inst getName]/$pin
        }
        wire $inst Y $output
        lappend stage_pins [$inst getName]/Y
        lassign [center_of $inst] x y
        note [format "stage %d of %-26s %-8s %-14s at (%s, %s), beside the %s" $stage_number $name $kind \
                  [$inst getName] [microns $x] [microns $y] [dict get $anchors $macro]]
        set source $output
    }
    set iterm [dict get $fix iterm]
    wire [$iterm getInst] [[$iterm getMTerm] getName] $source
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
    -output_drc            $build/eco3_route_drc.rpt \
    -bottom_routing_layer  M2 \
    -top_routing_layer     M7 \
    -verbose               1

set faults [check_wiring]
if {$faults} {
    error "eco3: $faults wiring faults after routing"
}
detailed_route -check_only -output_drc $build/eco3_check.rpt

# Fill: the change moves no cell, so the filler cells of the routing stage
# stay in their places; the stage stops if their number changed.
set fillers_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
if {$fillers_after != $fillers_before} {
    error "eco3: $fillers_before filler cells before the change and $fillers_after after"
}
note "filler cells: $fillers_after before and after, in their places"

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

# Every touched pin before and after: the macro pins and the drivers' outputs,
# and the stages' pins after, with the full paths beside.
file delete $build/eco3_paths.rpt
set table [open $build/eco3_paths.txt w]
puts $table [format "%-30s %9s %9s %10s %10s %9s %9s" pin hold_before hold_after setup_before setup_after \
                 slew_before slew_after]
set slow {}
foreach name [concat [dict keys $fixes] $drivers $stage_pins] {
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] hold_before setup_before slew_before
    } else {
        lassign {- - -} hold_before setup_before slew_before
    }
    if {$name in $stage_pins && [string match */Y $name] || $name in $drivers} {
        lassign [list - - [format %.1f [get_property [get_pins $name] slew_max]]] hold_after setup_after slew_after
    } else {
        lassign [pin_figures $name] hold_after setup_after slew_after
        set way [expr {[string match u_*.u_macro/* $name] ? "-to" : "-through"}]
        report_checks $way [get_pins $name] -path_delay min -corner fast -fields {slew cap} -digits 1 \
            >> $build/eco3_paths.rpt
        report_checks $way [get_pins $name] -path_delay max -corner slow -fields {slew cap} -digits 1 \
            >> $build/eco3_paths.rpt
    }
    puts $table [format "%-30s %9s %9s %10s %10s %9s %9s" $name $hold_before $hold_after $setup_before \
                     $setup_after $slew_before $slew_after]
    if {$slew_after > $slew_bar} {
        lappend slow "$name $slew_after ps"
    }
}
puts $table [format "%-30s %9s %9.1f %10s %10.1f" "worst of the block" {} [worst_slack -min -corner fast] {} \
                 [worst_slack -max -corner slow]]
close $table
close $log

if {[llength $slow]} {
    error "eco3: touched pins over the slew bar of $slew_bar ps at SS: [join $slow {, }]"
}
if {$over_limits} {
    error "eco3: $over_limits pins over the slew or capacitance limit, see ${stage}_limits.rpt"
}

# ==============================================================================
# eco1.tcl : late-write flag on spare cells, metal only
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

set block [ord::get_db_block]
set log   [open $build/eco1_changes.txt w]

proc note {text} {
    puts $::log $text
    puts "eco1: $text"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc net_of {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: $inst_name/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco1: net [$net getName] has no driver"
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Follows a net back through buffers and inverters to the first other cell.
proc source_cell {net} {
    set inst [driver_of $net]
    while {[is_repeater $inst]} {
        set inst [driver_of [[$inst findITerm A] getNet]]
    }
    return $inst
}

# ------------------------------------------------------------------------------
# Signals that the change joins
# ------------------------------------------------------------------------------
# Each is found by the pin that it serves in the 1.0 netlist, and each is
# checked for the cell that must drive it.
set pos_write   [net_of u_pos0.u_macro  we_in]
set table_write [net_of u_table.u_macro we_in]
set topo0_write [net_of u_topo0.u_macro we_in]
set topo1_write [net_of u_topo1.u_macro we_in]
foreach macro {u_pos1.u_macro u_pos2.u_macro} {
    if {[net_of $macro we_in] ne $pos_write} {
        error "eco1: the position copies have separate write enables"
    }
}

# The phase register stores the phase with QN outputs. COMPUTE is 2'b10.
set phase0_flop {u_control.phase[0]$_DFFE_PP_}
set phase1_flop {u_control.phase[1]$_DFFE_PP_}
set phase0_n    [net_of $phase0_flop QN]
set phase1_n    [net_of $phase1_flop QN]
set phase1      {}
foreach iterm [$phase1_n getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
        lappend phase1 [[$inst findITerm Y] getNet]
    }
}
if {[llength $phase1] != 1} {
    error "eco1: expected one inverter on [$phase1_n getName], found [llength $phase1]"
}
set phase1 [lindex $phase1 0]

# The step clock gate opens on reset or on the start of a step, which are
# the two events that clear the flag.
set step_gate   u_control.u_gate_step.u_cell
set step_enable [net_of $step_gate ENA]

# Bit 106 of the flit register loads zero from a status flit and a force sum
# bit otherwise, through a NOR2 of the status load and the inverted sum. The
# adder lies 40 um from the flop and a small inverter drives that wire, so
# the new multiplexer takes the sum through a pair of spare inverters, one
# beside the adder that drives the wire and one beside the flop.
set flit_flop {u_drain.own_flit[106]$_DFF_P_}
set flit_data [net_of $flit_flop D]
set flit_gate [driver_of $flit_data]
if {![string match NOR2* [[$flit_gate getMaster] getName]]} {
    error "eco1: [$flit_gate getName] drives $flit_flop/D and is no NOR2"
}
set status_load {}
set sum_n {}
foreach pin {A B} {
    set net [[$flit_gate findITerm $pin] getNet]
    if {[string match FA* [[[source_cell $net] getMaster] getName]]} {
        lappend sum_n $net
    } else {
        lappend status_load $net
    }
}
if {[llength $status_load] != 1 || [llength $sum_n] != 1} {
    error "eco1: the status load and the sum of $flit_flop are not found"
}
set status_load [lindex $status_load 0]
set sum_n [lindex $sum_n 0]
set sum_inverter [driver_of $sum_n]
if {![string match INV* [[$sum_inverter getMaster] getName]]} {
    error "eco1: [$sum_inverter getName] drives [$sum_n getName] and is no inverter"
}
set sum [[$sum_inverter findITerm A] getNet]

foreach {label net} [list table_write $table_write topo0_write $topo0_write \
                         topo1_write $topo1_write phase1 $phase1 phase0_n $phase0_n \
                         step_enable $step_enable status_load $status_load sum $sum] {
    note [format "joins %-12s %s" $label [$net getName]]
}

# ------------------------------------------------------------------------------
# Free spare cells
# ------------------------------------------------------------------------------
# A spare cell is free while every input is on its group's tie net and its
# output is open.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} {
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
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
            set open 0
        }
    }
    if {$open && ![string match TIE* [[$inst getMaster] getName]]} {
        dict lappend free [regsub {_ASAP7.*} [[$inst getMaster] getName] {}] $inst
    }
}
note "free spare cells: [join [lmap {kind cells} $free {format "%s %d" $kind [llength $cells]}] {, }]"

# Takes the free cell of a kind whose centre is nearest the anchors, by the
# sum of Manhattan distances.
proc take_spare {kind anchors} {
    set best {}
    set best_distance {}
    foreach inst [dict get $::free $kind] {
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
        error "eco1: no free spare $kind"
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    return $best
}

proc centers {args} {
    return [lmap inst $args {center_of $inst}]
}

# ------------------------------------------------------------------------------
# Spare cells for the new logic
# ------------------------------------------------------------------------------
# The flag flop goes where its inputs come from, and each gate near the
# cells that it joins.
set flag    [take_spare DFFHQNx1 [centers [driver_of $step_enable] [driver_of $phase1] [find_inst $phase0_flop] \
                 [driver_of $pos_write] [driver_of $table_write] [driver_of $topo0_write] [driver_of $topo1_write]]]
set next    [take_spare AOI21x1 [centers $flag [driver_of $step_enable]]]
set set     [take_spare AO22x1  [centers $next]]
set compute [take_spare NAND2x1 [centers $set [driver_of $phase1] [find_inst $phase0_flop]]]
set write_a [take_spare NOR2x1  [centers $set [driver_of $pos_write] [driver_of $table_write]]]

# The position write enable is formed again beside its AND3 from the AND3's
# inputs, because the AND3 drives three macros with a slew of 375 ps, and a
# gate input on that net is over the limit of 320 ps. One input comes from an
# inverter, whose own input gives its complement.
set pos_gate [driver_of $pos_write]
if {![string match AND3* [[$pos_gate getMaster] getName]]} {
    error "eco1: [$pos_gate getName] drives the position write enable and is no AND3"
}
set pos_inputs [lmap pin {A B C} {[$pos_gate findITerm $pin] getNet}]
set pos_complement {}
foreach net $pos_inputs {
    if {[string match INV* [[[driver_of $net] getMaster] getName]]} {
        set pos_complement [[[driver_of $net] findITerm A] getNet]
        set pos_inputs [lsearch -all -inline -not -exact $pos_inputs $net]
        break
    }
}
if {$pos_complement eq ""} {
    error "eco1: no input of [$pos_gate getName] comes from an inverter"
}
foreach net [concat $pos_inputs [list $pos_complement]] {
    note [format "joins %-12s %s" pos_write_in [$net getName]]
}
set pos_and  [take_spare NAND2x1 [centers $pos_gate]]
set pos_copy [take_spare NOR2x1  [centers $pos_gate]]
set write_b [take_spare NOR2x1  [centers $set [driver_of $topo0_write] [driver_of $topo1_write]]]
set flag_p  [take_spare INVx2   [centers $flag [find_inst $flit_flop]]]
set flit    [take_spare AO22x1  [centers [find_inst $flit_flop] [driver_of $status_load]]]
set load_n  [take_spare INVx2   [centers $flit [driver_of $status_load]]]
set sum_far [take_spare INVx2   [centers [driver_of $sum]]]
set sum_near [take_spare INVx2  [centers $flit]]
set used    [list $flag $next $set $compute $write_a $write_b $pos_and $pos_copy $flag_p $flit $load_n \
                 $sum_far $sum_near]

# The flop takes the nearest leaf of the tree under the control clock gate,
# which clocks the phase register.
set control_clock [net_of u_control.u_gate_control.u_cell GCLK]
set leaves {}
set pending [list $control_clock]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_repeater $inst]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks} {
        lappend leaves $net
    }
}
lassign [center_of $flag] flag_x flag_y
set leaf {}
foreach net $leaves {
    lassign [center_of [driver_of $net]] x y
    set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
    }
}
note "clock: leaf [$leaf getName] of [llength $leaves] under [$control_clock getName],\
    driver [ord::dbu_to_microns $leaf_distance] um from the flop"

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# Every net that gains or loses a pin is recorded, so that only their wires
# are routed again. The global route of the whole design gives the guides
# of the untouched nets, as in the routing stage.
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

foreach inst $used {
    $inst setDoNotTouch 0
}

set late_write_n    [new_net eco1_late_write_n]
set late_write      [new_net eco1_late_write]
set late_write_next [new_net eco1_late_write_next]
set late_set_n      [new_net eco1_late_set_n]
set compute_n       [new_net eco1_compute_n]
set write_a_n       [new_net eco1_write_n_a]
set pos_and_n       [new_net eco1_pos_and_n]
set pos_write_copy  [new_net eco1_pos_write]
set write_b_n       [new_net eco1_write_n_b]
set flit_late       [new_net eco1_flit_106]
set status_load_n   [new_net eco1_status_load_n]
set sum_wire        [new_net eco1_sum_106_n]
set sum_106         [new_net eco1_sum_106]

# flag: cleared by reset and at the start of a step, set by a write in COMPUTE
wire $pos_and  A  [lindex $pos_inputs 0]
wire $pos_and  B  [lindex $pos_inputs 1]
wire $pos_and  Y  $pos_and_n
wire $pos_copy A  $pos_and_n
wire $pos_copy B  $pos_complement
wire $pos_copy Y  $pos_write_copy
wire $write_a A  $pos_write_copy
wire $write_a B  $table_write
wire $write_a Y  $write_a_n
wire $write_b A  $topo0_write
wire $write_b B  $topo1_write
wire $write_b Y  $write_b_n
wire $compute A  $phase1
wire $compute B  $phase0_n
wire $compute Y  $compute_n
wire $set     A1 $write_a_n
wire $set     A2 $write_b_n
wire $set     B1 $compute_n
wire $set     B2 $compute_n
wire $set     Y  $late_set_n
wire $next    A1 $late_write_n
wire $next    A2 $late_set_n
wire $next    B  $step_enable
wire $next    Y  $late_write_next
wire $flag    CLK $leaf
wire $flag    D  $late_write_next
wire $flag    QN $late_write_n

# status flit: bit 106 takes the flag when the status flit loads, else the sum
# bit. The NOR2 that fed the flop is left with an open output.
wire $flag_p  A  $late_write_n
wire $flag_p  Y  $late_write
wire $load_n  A  $status_load
wire $load_n  Y  $status_load_n
wire $sum_far  A $sum
wire $sum_far  Y $sum_wire
wire $sum_near A $sum_wire
wire $sum_near Y $sum_106
wire $flit    A1 $status_load
wire $flit    A2 $late_write
wire $flit    B1 $status_load_n
wire $flit    B2 $sum_106
wire $flit    Y  $flit_late
wire [find_inst $flit_flop] D $flit_late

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
    -output_drc            $build/eco1_route_drc.rpt \
    -bottom_routing_layer  M2 \
    -top_routing_layer     M7 \
    -verbose               1

set faults [check_wiring]
if {$faults} {
    error "eco1: $faults wiring faults after routing"
}
detailed_route -check_only -output_drc $build/eco1_check.rpt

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
set_case_analysis 0 [get_ports scan_en]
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
    error "eco1: $over_limits pins over the slew or capacitance limit, see ${stage}_limits.rpt"
}

# Slack of every path that the change made or loaded, setup at SS and hold
# at FF, with the full paths beside.
set flag_pin [$flag getName]/D
set flit_pin [[find_inst $flit_flop] getName]/D
set endpoints [list \
    "flag data"         [get_pins $flag_pin] {} \
    "flit bit from flag" [get_pins $flit_pin] [get_pins [$flag_p getName]/A] \
    "flit bit from sum" [get_pins $flit_pin] [get_pins [$flit getName]/B2] \
    "position write"    [get_pins u_pos0.u_macro/we_in] {} \
    "table write"       [get_pins u_table.u_macro/we_in] {} \
    "topology 0 write"  [get_pins u_topo0.u_macro/we_in] {} \
    "topology 1 write"  [get_pins u_topo1.u_macro/we_in] {} \
    "step clock gate"   [get_pins $step_gate/ENA] {} \
]
file delete $build/eco1_paths.rpt
set table [open $build/eco1_paths.txt w]
puts $table [format "%-20s %12s %12s" path setup_SS_ps hold_FF_ps]
foreach {label pin through} $endpoints {
    set via [expr {[llength $through] ? [list -through $through] : {}}]
    set setup [find_timing_paths -to $pin {*}$via -path_delay max -corner slow]
    set hold  [find_timing_paths -to $pin {*}$via -path_delay min -corner fast]
    puts $table [format "%-20s %12.1f %12.1f" $label [get_property $setup slack] [get_property $hold slack]]
    report_checks -to $pin {*}$via -path_delay max -corner slow -fields {slew cap} -digits 1 >> $build/eco1_paths.rpt
    report_checks -to $pin {*}$via -path_delay min -corner fast -fields {slew cap} -digits 1 >> $build/eco1_paths.rpt
}
puts $table [format "%-20s %12.1f %12.1f" "worst of the block" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $table
close $log

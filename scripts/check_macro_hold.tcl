# ==============================================================================
# check_macro_hold.tcl : hold paths into the SRAM macro pins
# ==============================================================================

set out $::env(HOLD_OUT)

# ------------------------------------------------------------------------------
# Design at FF with extracted parasitics
# ------------------------------------------------------------------------------
foreach library $::env(HOLD_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(HOLD_NETLIST)
link_design $::env(HOLD_TOP)
read_spef $::env(HOLD_SPEF)

# The constraints are read as after the clock tree, so port budgets take the
# mean clock arrival and every clock is propagated. They also set the derates,
# the larger one of the SRAMs included.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set table [open [file join $out pins.tsv] w]

proc picoseconds {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# ------------------------------------------------------------------------------
# Macro data pins
# ------------------------------------------------------------------------------
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}

set data_pins {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match fakeram* $master]} {
        continue
    }
    puts $table "macro\t[get_full_name $cell]\t$master"
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![dict exists $clock_pins [get_full_name $pin]]} {
            lappend data_pins $pin
        }
    }
}

# ------------------------------------------------------------------------------
# Worst hold path of every pin
# ------------------------------------------------------------------------------
set slacks [dict create]
if {[llength $data_pins]} {
    set ends [find_timing_paths -to $data_pins -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set name [get_full_name [$end pin]]
        set slack [$end slack]
        if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
            dict set slacks $name [list $slack [get_full_name [get_property $end startpoint]]]
        }
    }
}

set worst [dict create]
foreach pin $data_pins {
    set name [get_full_name $pin]
    set instance [get_full_name [get_cells -of_objects $pin]]
    set driver none
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
        foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver [get_property [get_cells -of_objects $other] ref_name]
        }
    }
    set logic [sta::pin_sim_logic_value $pin]
    if {[dict exists $slacks $name]} {
        lassign [dict get $slacks $name] slack start
        puts $table "pin\t$instance\t[get_property $pin lib_pin_name]\t[picoseconds $slack]\t$start\t$driver\t$logic"
        if {![dict exists $worst $instance] || $slack < [lindex [dict get $worst $instance] 0]} {
            dict set worst $instance [list $slack $pin]
        }
    } else {
        puts $table "pin\t$instance\t[get_property $pin lib_pin_name]\tnone\t-\t$driver\t$logic"
    }
}

# ------------------------------------------------------------------------------
# Path of the worst pin of each macro
# ------------------------------------------------------------------------------
set reports [file join $out paths.rpt]
close [open $reports w]
dict for {instance entry} $worst {
    report_checks -to [lindex $entry 1] -path_delay min -format full_clock_expanded -digits 1 >> $reports
}

puts $table "end"
close $table

# ==============================================================================
# check_accumulate_loop.tcl : setup paths of the accumulate loops
# ==============================================================================

set out $::env(LOOP_OUT)

# ------------------------------------------------------------------------------
# Design at SS with extracted parasitics
# ------------------------------------------------------------------------------
foreach library $::env(LOOP_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(LOOP_NETLIST)
link_design $::env(LOOP_TOP)
read_spef $::env(LOOP_SPEF)

# The constraints are read as after the clock tree, so port budgets take the
# mean clock arrival and every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]

set table [open [file join $out loop.tsv] w]
set clock [lindex [all_clocks] 0]
puts $table "period\t[get_property $clock period]"

proc picoseconds {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc pin_of {cell name} {
    get_pins -of_objects $cell -filter "name == $name"
}

# ------------------------------------------------------------------------------
# Loops of each bank
# ------------------------------------------------------------------------------
foreach bank {0 1 2} {
    set accumulator u_accumulator$bank
    set macro u_acc$bank.u_macro

    set registers {}
    foreach cell [get_cells -quiet $accumulator.sum*] {
        if {[regexp "^$accumulator\\.sum\\\[(\\d+)\\\]" [get_full_name $cell] -> bit]} {
            dict set registers $bit $cell
        }
    }
    puts $table "registers\t$bank\t[dict size $registers]"
    if {![dict size $registers]} {
        continue
    }
    set clock_pins [lmap cell [dict values $registers] {pin_of $cell CLK}]
    set data_pins  [lmap cell [dict values $registers] {pin_of $cell D}]
    set read_pins  [get_pins -quiet $macro/rd_out*]
    puts $table "read_pins\t$bank\t[llength $read_pins]"

    # Worst path of each kind
    foreach {kind from} [list loop [list -from $clock_pins] read [list -through $read_pins]] {
        if {$kind eq "read" && ![llength $read_pins]} {
            continue
        }
        set ends [find_timing_paths {*}$from -to $data_pins -path_delay max]
        foreach end $ends {
            set start [get_full_name [get_property $end startpoint]]
            puts $table "worst\t$bank\t$kind\t[picoseconds [$end slack]]\t$start\t[get_full_name [$end pin]]"
        }
        report_checks {*}$from -to $data_pins -path_delay max -format full_clock_expanded -digits 1 \
            >> [file join $out paths_${kind}_$bank.rpt]
    }

    # Every bit back to its own register
    dict for {bit cell} $registers {
        set ends [find_timing_paths -from [pin_of $cell CLK] -to [pin_of $cell D] -path_delay max]
        set slack [expr {[llength $ends] ? [picoseconds [[lindex $ends 0] slack]] : "none"}]
        puts $table "bit\t$bank\tloop\t$bit\t$slack"

        set read_pin [get_pins -quiet "$macro/rd_out\[$bit\]"]
        if {[llength $read_pin]} {
            set ends [find_timing_paths -through $read_pin -to [pin_of $cell D] -path_delay max]
            set slack [expr {[llength $ends] ? [picoseconds [[lindex $ends 0] slack]] : "none"}]
        } else {
            set slack "no_pin"
        }
        puts $table "bit\t$bank\tread\t$bit\t$slack"
    }
}

puts $table "end"
close $table

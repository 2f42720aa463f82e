# ==============================================================================
# macro_hold.tcl : hold padding at the SRAM inputs after routing
# ==============================================================================

# A level may keep more hold slack at the SRAM inputs than the repair leaves
# elsewhere (FLOW_MACRO_HOLD, in ps). Each input that is short gets delay
# cells in front of it alone, so the other loads of its net keep their timing,
# and the cells are kept out of later repairs. The stage stops if an input is
# still short after three rounds, or has too little setup slack for a pad.
#
# The pad is the kit's hold buffer, which the repair rules bar as a
# fractional size but which gives the most delay for its area. One adds about
# 10 ps at FF, and an input needs 100 ps of setup slack at SS for the pads it
# may take.
set hold_target  $::env(FLOW_MACRO_HOLD)
set pad_cell     HB1xp67_ASAP7_75t_R
set pad_delay    10
set setup_needed 100
set pads         0

proc short_macro_inputs {target} {
    set short {}
    foreach inst [macro_instances] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "clk"} {
                continue
            }
            set pin   [get_pins [$inst getName]/[$mterm getName]]
            set slack [get_property $pin slack_min]
            if {$slack < $target} {
                lappend short [list $pin $slack [get_property $pin slack_max]]
            }
        }
    }
    return $short
}

# ------------------------------------------------------------------------------
# Hold repair and padding rounds
# ------------------------------------------------------------------------------
for {set round 1} {$round <= 4} {incr round} {
    extract_parasitics -ext_model_file $extraction_rules
    set short [short_macro_inputs $hold_target]
    puts "macro hold: round $round, [llength $short] inputs under $hold_target ps"
    if {![llength $short]} {
        break
    }
    if {$round == 4} {
        error "macro hold: [llength $short] inputs still under $hold_target ps after three rounds"
    }

    global_route -start_incremental
    foreach entry $short {
        lassign $entry pin hold setup
        if {$setup < $setup_needed} {
            error "macro hold: [get_full_name $pin] has $hold ps of hold and only $setup ps of setup slack"
        }
        set count [expr {int(ceil(($hold_target - $hold) / double($pad_delay)))}]
        for {set index 0} {$index < $count} {incr index} {
            set pad [insert_buffer -buffer_cell $pad_cell -load_pins $pin \
                         -buffer_name macro_hold_pad -net_name macro_hold_net]
            set_dont_touch $pad
            incr pads
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer  M2 \
        -top_routing_layer     M7 \
        -verbose               0
}
puts "macro hold: $pads delay cells"

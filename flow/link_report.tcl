# ==============================================================================
# link_report.tcl : worst link paths of two abutted copies
# ==============================================================================

proc worst_slack {through side corner} {
    get_property [lindex [find_timing_paths -through $through -path_delay $side -corner $corner] 0] slack
}

# The worst link path of both directions, each direction alone, and the paths
proc write_link_report {file corners} {
    set links [get_pins {u_east/west_flit[*] u_east/west_valid u_west/east_credit}]
    set report [open $file w]
    foreach corner $corners {
        puts $report [format "%-4s setup slack %7.1f ps   hold slack %7.1f ps" $corner \
            [worst_slack $links max $corner] [worst_slack $links min $corner]]
    }

    set directions [dict create \
        "flit and valid" [get_pins {u_east/west_flit[*] u_east/west_valid}] \
        "credit"         [get_pins u_west/east_credit]]
    puts $report ""
    puts $report "Clock period $::env(VIEW_PERIOD) ps. Flit and valid run from u_west to u_east, the credit back."
    puts $report ""
    puts $report [format "%-16s %-8s %10s %11s" Direction Corner "Setup (ps)" "Hold (ps)"]
    dict for {direction through} $directions {
        foreach corner $corners {
            puts $report [format "%-16s %-8s %10.1f %11.1f" $direction $corner \
                [worst_slack $through max $corner] [worst_slack $through min $corner]]
        }
    }
    puts $report ""
    close $report

    dict for {direction through} $directions {
        foreach corner $corners {
            report_checks -through $through -path_delay min_max -corner $corner -digits 1 >> $file
        }
    }
}

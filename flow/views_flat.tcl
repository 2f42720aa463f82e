# ==============================================================================
# views_flat.tcl : flat link timing of two abutted copies
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set views    $::env(VIEWS_DIR)
set corners  {ss tt ff}

# ------------------------------------------------------------------------------
# Cell libraries of every corner
# ------------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    set suffix [string toupper $corner]
    foreach vt $::env(FLOW_VTS) {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    }
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# ------------------------------------------------------------------------------
# Two copies from the hand-off netlist and parasitics
# ------------------------------------------------------------------------------
read_verilog $views/hbu.v
read_verilog $views/log/hbu_pair.v
link_design hbu_pair
read_spef -path u_west $views/hbu.spef
read_spef -path u_east $views/hbu.spef

# ------------------------------------------------------------------------------
# Clock and derates
# ------------------------------------------------------------------------------
create_clock -name clk -period $::env(VIEW_PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc worst_slack {through side corner} {
    get_property [lindex [find_timing_paths -through $through -path_delay $side -corner $corner] 0] slack
}

# Worst link path of both directions
set links [get_pins {u_east/west_flit[*] u_east/west_valid u_west/east_credit}]
set report [open $views/log/link_flat.rpt w]
foreach corner $corners {
    puts $report [format "%-4s setup slack %7.1f ps   hold slack %7.1f ps" $corner \
        [worst_slack $links max $corner] [worst_slack $links min $corner]]
}

# Each direction alone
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
        report_checks -through $through -path_delay min_max -corner $corner -digits 1 >> $views/log/link_flat.rpt
    }
}

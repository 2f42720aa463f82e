# ==============================================================================
# views_flat.tcl : flat link timing of two abutted copies
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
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
    foreach macro $macros {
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
source flow/link_report.tcl
write_link_report $views/log/link_flat.rpt $corners

# ==============================================================================
# views_timing.tcl : timing model of the block at one corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
set lib_dir  $platform/lib/NLDM
set build    $::env(BUILD_DIR)
set views    $::env(VIEWS_DIR)
set corner   [string toupper $::env(VIEW_CORNER)]
set model    hbu_$::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# Libraries of this corner alone
# ------------------------------------------------------------------------------
# Each corner gets a session of its own. With several corners loaded, every
# model was seen to get the clock-to-output of the slow one.
foreach vt $::env(FLOW_VTS) {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}

# The SRAM macros have one typical view, which serves every corner.
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
read_db   $build/6_final.odb
read_spef $build/6_final.spef
set hbu_period_ps $::env(VIEW_PERIOD)
read_sdc  constraints/hbu_views.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
write_timing_model -library_name $model -cell_name hbu $views/$model.lib

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------
# The mean arrival at the registers is the reference of the port budgets. The
# sign-off constraints drive clk with a buffer, which the model leaves to the
# top, so the mean is given with and without it.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set latency_file $views/log/${model}_latency.rpt
set latency [open $latency_file w]
puts $latency [format "mean clock arrival, no driver    %6.1f ps" [mean_clock_arrival clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
puts $latency [format "mean clock arrival, BUFx4 on clk %6.1f ps" [mean_clock_arrival clk]]
close $latency

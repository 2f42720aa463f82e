# ==============================================================================
# 2_floorplan.tcl : floorplan stage of hbu
# ==============================================================================

source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $top

source flow/floorplan.tcl
source $build/pins.tcl
source flow/tapcells.tcl
source flow/pdn.tcl
source flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
foreach supply {VDD VSS} {
    check_power_grid -net $supply -floorplanning
}

save_stage 2_floorplan

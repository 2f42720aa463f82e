# ==============================================================================
# picture.tcl : picture of the placed layout
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
set build    $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {[info exists ::env(FLOW_VTS)] && "SLVT" in $::env(FLOW_VTS)} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $build/$::env(PICTURE_STAGE).def

# Cells, macros and pins only: the supply straps would hide the placement.
save_image -resolution 0.15 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file normalize $build/$::env(PICTURE_STAGE).png]

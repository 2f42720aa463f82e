# ==============================================================================
# power_estimate.tcl : power of a stage with the pin activity of a power run
# ==============================================================================

# The pin activity that sign-off's power run annotated (its activity.tcl) is
# applied by name to a layout stage, at TT, so that settings of a stage can be
# compared before a whole run. Pins that the stage has and the run had not,
# such as those of a new clock tree, get the timer's propagated activity, so
# it is an estimate; on the layout of the run it gives sign-off's groups.
# OpenROAD runs it, since it reads the stage's DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
source flow/macros.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_def $::env(ESTIMATE_DEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
    read_spef $::env(ESTIMATE_SPEF)
} else {
    estimate_parasitics -placement
}

# The activity file sets its values into this namespace.
namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)
report_power

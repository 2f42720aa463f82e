# ==============================================================================
# synth.tcl : synthesis of hbu at the slow corner
# ==============================================================================

set top      hbu
set out      $env(SYNTH_DIR)
set platform $env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
set lib_dir  $platform/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT and the time unit is ps.
# A speed grade may add SLVT (SYNTH_VTS).
set vts {LVT RVT}
if {[info exists env(SYNTH_VTS)] && $env(SYNTH_VTS) ne ""} {
    set vts $env(SYNTH_VTS)
}
foreach vt $vts {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {"SLVT" in $vts} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Every flop must have a scan twin for the swap after the floorplan, and the
# only clock gates are those of the RTL. Fractional sizes are barred as in the
# platform, to ease congestion.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
}
if {[info exists env(SYNTH_DONT_USE)] && $env(SYNTH_DONT_USE) ne ""} {
    set_dont_use $env(SYNTH_DONT_USE)
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top $top {*}$env(RTL_FILES)

# Registers stay one for one with the RTL, as the sign-off structure check
# pairs them by name, and each stores the RTL's value for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Every register bank keeps the clock gate of the RTL, also where its enable is
# tied high, which synthesis would otherwise turn into a wire.
set_dont_touch [get_cells -hierarchical *u_cell]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# A level may put a price on power (SYNTH_POWER, the percent of area that 1%
# of power is worth), judged on a dump of the ports on the workload run
# (SYNTH_ACTIVITY, with its scope SYNTH_ACTIVITY_SCOPE). The register banks
# keep the clock gates of the RTL alone, so none is inferred.
set power_options {}
if {[info exists env(SYNTH_POWER)] && $env(SYNTH_POWER) ne ""} {
    read_activity -scope $env(SYNTH_ACTIVITY_SCOPE) $env(SYNTH_ACTIVITY)
    set_clock_gating -off
    set power_options [list -power $env(SYNTH_POWER)]
}
synthesize -effort medium -stages $out/synth_stages {*}$power_options

write_netlist $out/1_synth.v
report_results               > $out/synth_results.txt
report_cell_usage -flat      > $out/synth_cells.txt
report_estimate              > $out/synth_estimate.txt
report_checks -path_count 4  > $out/synth_paths.txt

# ==============================================================================
# views_abstract.tcl : abstract, netlists and constraints of the block
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
set lib_dir  $platform/lib/NLDM
set build    $::env(BUILD_DIR)
set views    $::env(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Libraries at SS
# ------------------------------------------------------------------------------
foreach vt $::env(FLOW_VTS) {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
read_db   $build/6_final.odb
read_spef $build/6_final.spef

# ------------------------------------------------------------------------------
# Constraints of mode func
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the clock tree must be
# taken as built before the constraints are read. The file is written out with
# the reference register resolved, so it reads without the sign-off's own SDC
# procedures.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $views/hbu.sdc

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every layer that the block uses is blocked over the whole die, so the top
# routes only to the pins at the edges and never over the block. The default
# abstract merges the south pins into its obstructions, and the router then
# found no access to them.
write_abstract_lef -bloat_occupied_layers $views/hbu.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/hbu.v
write_verilog -include_pwr_gnd $views/hbu_pg.v

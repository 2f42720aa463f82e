# ==============================================================================
# setup.tcl : technology, libraries and wire values
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set build    $::env(BUILD_DIR)
set top      hbu
source flow/macros.tcl

# A speed grade names its own functional constraints and threshold voltages.
set func_sdc constraints/hbu_func.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set func_sdc $::env(FLOW_SDC)
}
# A level laid out under the slew rule names its file in FLOW_RULE_SDC, which
# is read after the functional constraints (constraints/hbu_slew.sdc).
set rule_sdc {}
if {[info exists ::env(FLOW_RULE_SDC)]} {
    set rule_sdc $::env(FLOW_RULE_SDC)
}
set vts {LVT RVT}
if {[info exists ::env(FLOW_VTS)]} {
    set vts $::env(FLOW_VTS)
}

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {"SLVT" in $vts} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Floorplan and placement time the slow corner alone. Later stages set
# corners to {slow fast} before this file is sourced, for hold at FF.
if {![info exists corners]} {
    set corners {slow}
}
set corner_files {slow SS fast FF}
define_corners {*}$corners

foreach corner $corners {
    set suffix [dict get $corner_files $corner]
    foreach vt $vts {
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
# Procedures shared by the stages
# ------------------------------------------------------------------------------
proc restrict_cells {} {
    # Repair may not add flops without a scan twin, scan flops or fractional sizes.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
    if {[info exists ::env(FLOW_DONT_USE)] && $::env(FLOW_DONT_USE) ne ""} {
        set_dont_use $::env(FLOW_DONT_USE)
    }
    # A level may steer sizing, buffering and placement further, such as by
    # the price of power (FLOW_OPT_CONFIG, options of set_opt_config).
    if {[info exists ::env(FLOW_OPT_CONFIG)] && $::env(FLOW_OPT_CONFIG) ne ""} {
        set_opt_config {*}$::env(FLOW_OPT_CONFIG)
    }
}

proc set_wire_values {} {
    source $::platform/setRC.tcl

    # The platform prices clock wires at 51 ohm/um, while the tree is routed
    # on M4 and above, so its estimate takes M5 (19 ohm/um) instead.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc save_stage {name} {
    write_db      $::build/$name.odb
    write_def     $::build/$name.def
    write_verilog $::build/$name.v
}

proc read_constraints {file} {
    # A query in the constraints that finds nothing stops the stage, where the
    # timer would only warn and drop the constraint.
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::plain_QUERY {*}$args]
            # current_design asks with -quiet, which may find nothing.
            if {![llength $found] && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {
        read_sdc $file
        if {$file eq $::func_sdc} {
            foreach rule $::rule_sdc {
                read_sdc $rule
            }
        }
    } message]
    foreach query $queries {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# ==============================================================================
# check_view_liberty.tcl : flat port timing at one corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
set lib_dir  $platform/lib/NLDM
set build    $::env(BUILD_DIR)
set work     $::env(CHECK_DIR)/$::env(VIEW_CORNER)
set corner   [string toupper $::env(VIEW_CORNER)]

# ------------------------------------------------------------------------------
# Libraries of this corner alone
# ------------------------------------------------------------------------------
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
# Final layout and the constraints of the models
# ------------------------------------------------------------------------------
read_db  $build/6_final.odb
set hbu_period_ps $::env(VIEW_PERIOD)
read_sdc constraints/hbu_views.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Table point
# ------------------------------------------------------------------------------
source $work/conditions.tcl
set data_inputs [lsearch -all -inline -not [lmap port [all_inputs] {get_name $port}] clk]
set outputs     [lmap port [all_outputs] {get_name $port}]
set_input_transition $clock_slew [get_ports clk]
set_input_transition $input_slew [get_ports $data_inputs]

# The parasitics are read after every load is set, because a load set after
# them is timed wrongly until they are read again.
proc apply_loads {pairs spef} {
    foreach {port load} $pairs {
        set_load $load [get_ports $port]
    }
    read_spef $spef
}

proc worst {paths property} {
    set path [lindex $paths 0]
    if {$path eq ""} {
        return none
    }
    return [get_property $path $property]
}

set results [open $work/flat.txt w]
set period  [get_property [get_clocks clk] period]
puts $results "period $period"

# ------------------------------------------------------------------------------
# Inputs against clk
# ------------------------------------------------------------------------------
# No output delay is set yet, so scan_en to scan_out is no path here.
apply_loads $loads(open) $build/6_final.spef
set_input_delay 0 -clock clk [get_ports $data_inputs]
foreach port $data_inputs {
    puts $results "setup $port [worst [find_timing_paths -from [get_ports $port] -path_delay max] slack]"
    puts $results "hold $port [worst [find_timing_paths -from [get_ports $port] -path_delay min] slack]"
}

# ------------------------------------------------------------------------------
# Clock to outputs
# ------------------------------------------------------------------------------
# Paths start at the register clock pins, which leaves out the inputs.
set_output_delay 0 -clock clk [get_ports $outputs]
set registers [all_registers -clock_pins]
foreach point {open heavy} {
    apply_loads $loads($point) $build/6_final.spef
    foreach port $outputs {
        foreach side {max min} {
            set paths [find_timing_paths -from $registers -to [get_ports $port] -path_delay $side]
            puts $results "$side $point $port [worst $paths arrival]"
        }
    }
}
close $results

# ==============================================================================
# floorplan.tcl : outline, rows, tracks and macro row
# ==============================================================================

source $build/floorplan_plan.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------------------
# Macros are found by master and matched to their slot by the name of their
# wrapper instance at the top (u_acc0.u_macro goes to u_acc0).
set placed {}
foreach inst [macro_instances] {
    set name [$inst getName]
    set wrapper [lindex [split $name .] 0]
    if {![dict exists $macro_places $wrapper]} {
        error "floorplan: no slot for macro $name"
    }
    lassign [dict get $macro_places $wrapper] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $wrapper
}
foreach wrapper [dict keys $macro_places] {
    if {$wrapper ni $placed} {
        error "floorplan: slot $wrapper has no macro"
    }
}

# ==============================================================================
# congestion_map.tcl : global route of the clock tree stage, with its guides
# ==============================================================================

# The router reports its usage by layer and its tightest area, but no usage by
# area, so the map is drawn from its route guides. The route is that of the
# route stage, run again on the database of the clock tree stage with the
# same layers and adjustment; the database is not written.
set corners {slow}
source flow/setup.tcl

read_db $build/4_cts.odb
set_wire_values
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -guide_file $::env(CONGESTION_GUIDES)

# ==============================================================================
# setup.tcl : routing settings of the faulty floorplan
# ==============================================================================

set_routing_layers -signal M2-M8 -clock M2-M8

# LAYER CAPACITY
# Over the tiles only M7 is free, so the top's wires crowd the band and the channels, where the
# crossbar gathers the tiles' ports. With the stock adjustment of 0.25 global routing ended up
# to 344 tracks over, while the detailed router found free tracks on every such edge (top_route_3
# routed clean from 5,772 tracks over). No cell pin stands on M4 to M7 and the tiles' shapes
# there are obstructions already, so global routing counts every track of these layers, and
# keeps back less of M2.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4-M7 0.0

source [file join [file dirname [info script]] top_port_edges.tcl]

# ESTIMATES
# The repairs after global routing estimate as the tree's did.
if {[info exists ::env(UPB_ESTIMATES_TCL)]} { source $::env(UPB_ESTIMATES_TCL) }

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

# PORT EDGES
# The gcell row that straddles a tile's port edge lies mostly over the tile, so its horizontal
# capacity is a sliver above the edge, with M4 closed there too. The broadcast buses run from tile
# to tile in that row, beside every pin, and overflowed it (top_route_17). Horizontal layers get
# no capacity within 0.6 um of the edge, so that they start one gcell into the band, while the
# pins still leave upward on M3 and M5.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "upb_tile"} continue
  set box [$inst getBBox]
  set edge [expr {([$inst getOrient] eq "R0" ? [$box yMax] : [$box yMin]) / double($dbu)}]
  set region [list [expr {[$box xMin] / double($dbu)}] [expr {$edge - 0.6}] \
    [expr {[$box xMax] / double($dbu)}] [expr {$edge + 0.6}]]
  foreach layer {M2 M4 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# ESTIMATES
# The repairs after global routing estimate as the tree's did.
if {[info exists ::env(UPB_ESTIMATES_TCL)]} { source $::env(UPB_ESTIMATES_TCL) }

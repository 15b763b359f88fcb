# PORT EDGES
# The gcell row that straddles a tile's port edge lies mostly over the tile, so its horizontal
# capacity is a sliver above the edge, with M4 closed there too. The broadcast buses run from tile
# to tile in that row, beside every pin, and overflowed it (top_route_17). Horizontal layers get
# no capacity within 0.6 um of the edge, so that they start one gcell into the band, while the
# pins still leave upward on M3 and M5. Global placement takes the same cut, so that its
# routability view keeps cells out of those rows as well.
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

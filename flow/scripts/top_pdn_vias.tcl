# SLIVER VIAS
# Where an M7 strap crosses the channel's M6 strap at a tile's edge, the grid generator laid two
# slivers of under 50 nm beside the full via, and their cuts broke V6 spacing (8 markers in
# top_route_14). The full via stays, so the crossing stays joined.
set block [ord::get_db_block]
set narrow [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      if {[[[$box getBlockVia] getBottomLayer] getName] ne "M6"} continue
      if {[$box xMax] - [$box xMin] >= $narrow} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::info FLW 920 "Removed $removed sliver vias between M6 and M7."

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

# STRAP ENDS AT THE PORT EDGES
# Below the moved tile the band's M5 straps ran to within 0.04 um of its port edge, and the router
# could reach the pin beside one only through the tile's obstruction (top_route_22). M5 straps end
# 1 um short of every port edge, and the vias onto M5 that stand in that strip go with them.
set gap [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "upb_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend zones [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $gap}]]
  } else {
    lappend zones [list [$box xMin] [expr {[$box yMin] - $gap}] [$box xMax] [$box yMin]]
  }
}
set trimmed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          if {"M5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
            odb::dbSBox_destroy $box
          }
          break
        }
        set layer [$box getTechLayer]
        if {[$layer getName] ne "M5"} break
        # The straps run upright, so only their ends can reach a zone.
        set low [$box yMin]
        set high [$box yMax]
        if {$high > $y0 && $low < $y0} { set high $y0 } elseif {$low < $y1 && $high > $y1} { set low $y1 } else { set high $low }
        set shape [$box getWireShapeType]
        set xl [$box xMin]
        set xh [$box xMax]
        odb::dbSBox_destroy $box
        if {$high > $low} { odb::dbSBox_create $swire $layer $xl $low $xh $high $shape }
        incr trimmed
        break
      }
    }
  }
}
utl::info FLW 923 "Cut $trimmed M5 straps back from the tiles' port edges."

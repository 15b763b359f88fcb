set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# CELL AREA
set area 0.0
set extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $cell_area}]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set extra [expr {$extra + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $cell_area}]
  }
}

# OUTLINE
# The outline is held at that of the RTL freeze, so that a later change of the RTL moves neither
# the tile's abstract nor the top's floorplan.
lassign $::env(TILE_OUTLINE) width height
set core_area [expr {$width * $height}]
puts [format "Tile outline %.3f x %.3f um for %.1f um2 of cells and %.1f um2 of scan flops, %.1f%% full" \
  $width $height $area $extra [expr {100 * ($area + $extra) / $core_area}]]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
unset ::env(CORE_UTILIZATION)

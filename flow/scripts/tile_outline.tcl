# The core is sized for the netlist after the scan swap, which adds the scan flops' extra area.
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
# Width snaps to the site and height to a pair of rows, so that a flipped tile keeps its rails in step.
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($area + $extra) / ($::env(CORE_UTILIZATION) / 100.0)}]
set height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
puts [format "Tile outline %.3f x %.3f um for %.1f um2 of cells and %.1f um2 of scan flops" $width $height $area $extra]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
unset ::env(CORE_UTILIZATION)

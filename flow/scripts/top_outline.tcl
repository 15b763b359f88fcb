source [file join [file dirname [info script]] top_geometry.tcl]

set ::env(DIE_AREA) [list 0 0 $geometry::die_width $geometry::die_height]
set ::env(CORE_AREA) [list 0 0 $geometry::die_width $geometry::die_height]
utl::info FLW 911 [format "Top outline %.2f x %.2f um (%.2f:1), %d tiles of %.2f x %.2f um" \
  $geometry::die_width $geometry::die_height [expr {$geometry::die_width / $geometry::die_height}] \
  $geometry::tile_count $geometry::tile_width $geometry::tile_height]

source [file join [file dirname [info script]] top_geometry.tcl]
namespace eval geometry {
  set block [ord::get_db_block]

  # The first index in an instance's name (g_tile[3], g_macro[7]) tells its place.
  proc index_of {inst} {
    if {![regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
      utl::error FLW 912 "No index in the name of [$inst getName]."
    }
    return $index
  }

  proc fix_at {inst place} {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }

  # MACROS
  if {$store_end > $moved_x - $channel} {
    utl::error FLW 913 [format "The node store ends at %.2f um, over the moved tile at %.2f um." $store_end $moved_x]
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    switch -glob -- [[$inst getMaster] getName] {
      upb_tile { fix_at $inst [tile_place [index_of $inst]] }
      fakeram_256x64 { fix_at $inst [store_place [index_of $inst]] }
      fakeram_256x128 {
        set column [expr {[string match u_particle_buffer/* $name] ? 1 : 0}]
        fix_at $inst [table_place $column [index_of $inst]]
      }
    }
  }

  # Rows are cut out of an area, so that neither taps nor cells can stand in it.
  proc clear_rows {x0 y0 x1 y1} {
    variable block; variable dbu
    lassign [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }] x0 y0 x1 y1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set site [$row getSite]
      set pieces [list [list [$box xMin] $x0] [list $x1 [$box xMax]]]
      set name [$row getName]
      set orient [$row getOrient]
      odb::dbRow_destroy $row
      set count 0
      foreach piece $pieces {
        lassign $piece from to
        set from [expr {max($from, [$box xMin])}]
        set to [expr {min($to, [$box xMax])}]
        set sites [expr {($to - $from) / [$site getWidth]}]
        if {$sites < 1} continue
        if {$from > [$box xMin]} { set from [expr {$to - $sites * [$site getWidth]}] }
        odb::dbRow_create $block ${name}_[incr count] $site $from [$box yMin] $orient HORIZONTAL \
          $sites [$site getWidth]
      }
    }
    create_blockage -region [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }

  # CHANNELS
  # The channels between tiles and between node store pairs carry wires only. Their rows would
  # be too narrow for taps.
  for {set column 0} {$column < $per_row - 1} {incr column} {
    set x0 [expr {$strip_width + $column * ($tile_width + $channel) + $tile_width}]
    set x1 [expr {$x0 + $channel}]
    clear_rows $x0 0 $x1 $band_bottom
    set low [expr {$column == $per_row - 2 ? $moved_y : $band_top}]
    clear_rows $x0 $low $x1 $die_height
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set x0 [expr {[lindex [store_place [expr {2 * $pair + 1}]] 0] + $store_width}]
    clear_rows $x0 $store_y [expr {$x0 + $pair_gap}] [expr {$store_y + $store_height}]
  }

  # OVER THE TILES
  # The top routes over a tile on M7 only. The tile's abstract keeps its real shapes near the edge,
  # so that its pins can be reached, and the rest of M1 to M6 over it is blocked here, but for a
  # ring of 0.5 um. On M5 the ring is open only along the pin edge, and only as deep as the pins
  # (0.084 um) and the end-of-line keep-out below them (0.031 um): with the full ring the router
  # ran M5 wires inside the tile to reach the pins (top_route_5).
  set margin [expr {round(0.5 * $dbu)}]
  set pin_ring [expr {round(0.12 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "upb_tile"} continue
    set box [$inst getBBox]
    # Only the port edge keeps the ring. Along the die's south edge the top ran M6 through the
    # ring of tiles 0 and 1 and broke V6 spacing there (top_route_24).
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[$inst getOrient] eq "R0"} { set y1 [expr {$y1 - $margin}] } else { set y0 [expr {$y0 + $margin}] }
    foreach layer {M1 M2 M3 M4 M6} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
    }
    # The ports face the band: north at R0, south in the flipped row.
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[$inst getOrient] eq "R0"} { set y1 [expr {$y1 - $pin_ring}] } else { set y0 [expr {$y0 + $pin_ring}] }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [$box xMin] $y0 [$box xMax] $y1

    # The tile's router drops V4 onto its pins at the edge, and the abstract has no cuts. M4 is
    # closed along the port edge and 0.1 um beyond it, so that no V4 of the top comes near them
    # (8 V4.S.1-2-3 markers at the pins in top_route_12).
    set beyond [expr {round(0.1 * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
      set y0 [expr {[$box yMax] - $margin}]
      set y1 [expr {[$box yMax] + $beyond}]
    } else {
      set y0 [expr {[$box yMin] - $beyond}]
      set y1 [expr {[$box yMin] + $margin}]
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] [$box xMin] $y0 [$box xMax] $y1
  }

  # KEEP-OUT
  # The chip's thermal and process monitor takes the north-east corner: no cells and no wires.
  set x0 [expr {$die_width - $keep_out}]
  set y0 [expr {$die_height - $keep_out}]
  clear_rows $x0 $y0 $die_width $die_height
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
  }
}

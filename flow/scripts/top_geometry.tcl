# Sizes and places of the top's floorplan, in microns, worked out from the masters and the
# channel settings. The outline, the macro placement and the pin regions all read them. The flow
# sources hooks inside a procedure, so the figures live in a namespace of their own.
namespace eval geometry {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  proc master_size {name} {
    variable dbu
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 910 "Master $name is not loaded." }
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
  }

  # Before the floorplan there are no rows yet, and later stages no longer see PLACE_SITE.
  set rows [[ord::get_db_block] getRows]
  if {[llength $rows]} {
    set site [[lindex $rows 0] getSite]
  } else {
    foreach lib [$db getLibs] {
      set found [$lib findSite $::env(PLACE_SITE)]
      if {$found ne "NULL"} { set site $found }
    }
  }
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_pair [expr {2 * [$site getHeight] / double($dbu)}]

  lassign [master_size upb_tile] tile_width tile_height
  lassign [master_size fakeram_256x128] table_width table_height
  lassign [master_size fakeram_256x64] store_width store_height
  set tile_count [llength [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "upb_tile"} continue
    set inst
  }]]
  set per_row [expr {($tile_count + 1) / 2}]

  set channel $::env(TILE_CHANNEL)
  set band_height $::env(BAND_HEIGHT)
  set keep_out $::env(KEEP_OUT)

  # OUTLINE
  # The band and the two tile rows set the height, and the width follows from the aspect ratio.
  set die_height [expr {ceil((2 * $tile_height + $band_height) / $row_pair) * $row_pair}]
  set die_width [expr {ceil($::env(TOP_ASPECT) * $die_height / $site_width) * $site_width}]

  # WEST STRIP
  # What the tile rows leave of the width goes to the strip's two macro columns, each followed by
  # its pin channel.
  set tile_span [expr {$per_row * $tile_width + ($per_row - 1) * $channel}]
  set strip_width [expr {$die_width - $tile_span}]
  set macro_channel [expr {$strip_width / 2 - $table_width}]
  if {$macro_channel < $::env(MACRO_CHANNEL)} {
    utl::error FLW 914 [format "The strip's pin channels are %.2f um, below the %s um that the macro pins need." \
      $macro_channel $::env(MACRO_CHANNEL)]
  }
  set band_bottom $tile_height
  set band_top [expr {$die_height - $tile_height}]

  # TILES
  # South row at R0 with its ports on the north edge, north row flipped. The east-most north tile
  # drops below the keep-out into the band's east end.
  proc tile_place {index} {
    variable per_row; variable strip_width; variable tile_width; variable tile_height
    variable channel; variable die_height; variable keep_out; variable row_pair
    set column [expr {$index % $per_row}]
    set x [expr {$strip_width + $column * ($tile_width + $channel)}]
    if {$index < $per_row} { return [list $x 0 R0] }
    set y [expr {$die_height - $tile_height}]
    if {$column == $per_row - 1} {
      set y [expr {floor(($die_height - $keep_out - $row_pair - $tile_height) / $row_pair) * $row_pair}]
    }
    list $x $y MX
  }
  set moved_x [lindex [tile_place [expr {2 * $per_row - 1}]] 0]
  set moved_y [lindex [tile_place [expr {2 * $per_row - 1}]] 1]

  # NODE STORE
  # Word k of the record is pair k: bank 0 with its pins facing east, bank 1 facing west across a
  # shared pin channel. Pairs stand back to back with a small gap.
  set store_channel 14.0
  set pair_gap 2.0
  set store_y [expr {floor(($band_bottom + ($band_height - $store_height) / 2) / $row_pair) * $row_pair}]
  proc store_place {index} {
    variable strip_width; variable store_width; variable store_channel; variable pair_gap; variable store_y
    set pair [expr {$index / 2}]
    set x [expr {$strip_width + $pair * (2 * $store_width + $store_channel + $pair_gap)}]
    if {$index % 2} { return [list [expr {$x + $store_width + $store_channel}] $store_y R0] }
    list $x $store_y MY
  }
  set store_end [expr {$strip_width + 5 * (2 * $store_width + $store_channel + $pair_gap) - $pair_gap}]

  # NODE TABLE AND PARTICLE BUFFER
  # Column one holds the node table, column two the particle buffer, one bank in each corner,
  # all with their pins facing east. The clock pin stands at one end of the pin edge, and the
  # north bank is turned round so that it faces the band too: at the die's edge it was 86 um
  # from the nearest clock buffer that rows allow (top_route_5).
  proc table_place {column bank} {
    variable table_width; variable table_height; variable macro_channel; variable die_height
    set x [expr {$column * ($table_width + $macro_channel)}]
    if {$bank} { return [list $x [expr {$die_height - $table_height}] R180] }
    list $x 0 MY
  }
}

# Every tile port faces the band, on the tile's north edge. Flipped tiles of the north row then
# show them on their south edge.
set names [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set_io_pin_constraint -pin_names $names -region top:*

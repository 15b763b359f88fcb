read_db $::env(ODB_FILE)

# Taps, fill and decap cells have no logic and no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

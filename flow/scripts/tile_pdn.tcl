# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on the M6 straps, which the
# top's M7 straps cross.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 STRAPS
# One pair stands in the channel that the floorplan leaves between the register file's second and
# third entry columns, and the pitch keeps the next pairs off the outer columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regfile/entry\[} [string map {\\ {}} [$inst getName]]]} {
    lappend columns [lindex [$inst getLocation] 0]
  }
}
set columns [lsort -unique -integer $columns]
if {[llength $columns] != 4} { utl::error FLW 910 "Expected four entry columns, found [llength $columns]." }
set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth]
set channel_center [expr {([lindex $columns 1] + $flop_width + [lindex $columns 2]) / 2.0 / $dbu}]

set pair_width [expr {2 * $::env(M5_STRAP_WIDTH) + $::env(M5_STRAP_SPACING)}]
set pair_start [expr {fmod($channel_center - $pair_width / 2, $::env(M5_STRAP_PITCH))}]
set offset [expr {round(($pair_start + $::env(M5_STRAP_WIDTH) / 2) * $dbu) / double($dbu)}]

# Clearance from the columns
set pair_x0 [expr {$offset - $::env(M5_STRAP_WIDTH) / 2}]
set nearest inf
foreach column $columns {
  set column_x0 [expr {$column / double($dbu)}]
  set column_x1 [expr {$column_x0 + $flop_width / double($dbu)}]
  for {set x $pair_x0} {$x < $column_x1 + $::env(M5_STRAP_PITCH)} {set x [expr {$x + $::env(M5_STRAP_PITCH)}]} {
    set nearest [expr {min($nearest, max($column_x0 - $x - $pair_width, $x - $column_x1))}]
  }
}
if {$nearest < $::env(REGFILE_STRAP_CLEARANCE) - 0.001} {
  utl::error FLW 912 [format "An M5 strap pair stands %.3f um from an entry column." $nearest]
}
utl::info FLW 911 [format "M5 strap pairs from x = %.3f um every %.2f um, one centred at x = %.3f um, %.3f um from the nearest column." \
  $pair_x0 $::env(M5_STRAP_PITCH) $channel_center $nearest]
add_pdn_stripe -grid tile -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $offset

add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

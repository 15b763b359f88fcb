source [file dirname [info script]]/eco_libraries.tcl

# CUT SPACING AT THE TILES' PINS
# The tile's abstract has no cut shapes, so the router can drop a V5 cut on a tile pin next to the
# tile's own cut under it. Each of the tile's cuts near its edge becomes a V5 obstruction grown by
# the spacing, the nets that broke it lose their wires and are routed again, and the obstructions
# go before the database is written.
eco_need_files [list $::env(ECO_ODB) $::env(ECO_CUT_NETS) $::env(ECO_CUT_KEEPOUTS) {*}$::env(ECO_MACRO_LIBS)]
eco_read_libraries slow $::env(ECO_MACRO_LIBS)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set nets {}
set channel [open $::env(ECO_CUT_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet [string map {\\ ""} $name]]
  if {$net eq "NULL"} { eco_fail "net $name is not in $::env(ECO_ODB)" }
  lappend nets $net
}
close $channel

if {[llength $nets]} {
  set layer [[ord::get_db_tech] findLayer V5]
  set obstructions {}
  set channel [open $::env(ECO_CUT_KEEPOUTS)]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  close $channel

  foreach script $::env(ECO_GRT_TCL) { source $script }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_cut_route_drc.rpt -verbose 1

  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
}

write_db $::env(ECO_OUT_ODB)
write_def $::env(ECO_DEF_OUT)

# The flow's own extraction of the result, as the removals' round writes it.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach script $::env(ECO_EXTRACT_TCL) { source $script }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF_OUT)
puts "ECO cuts: [llength $nets] nets routed again around [expr {[llength $nets] ? [llength $obstructions] : 0}] tile cuts"

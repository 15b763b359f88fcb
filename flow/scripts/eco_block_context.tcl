source [file dirname [info script]]/eco_libraries.tcl

# SETUP SLACK AT THE BLOCK'S PINS
# The top of 1.0 times each tile pin through the tile's view. Where the top's slack there is below
# the tile's own, the top leans on the tile's share of the cycle, and the tile's ECO may spend only
# the top's slack on that pin. Each pin gets the worst slack over every copy of the block.
eco_need_files [list $::env(ECO_ODB) {*}$::env(ECO_SPEF) $::env(ECO_SDC) {*}$::env(ECO_MACRO_LIBS)]
eco_read_libraries slow $::env(ECO_MACRO_LIBS)
eco_load $::env(ECO_ODB) $::env(ECO_SPEF) $::env(ECO_SDC)

set master $::env(ECO_BLOCK)
set worst [dict create]
set copies 0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ne $master} continue
  incr copies
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack eq "-INF"} continue
    set port [get_property $pin lib_pin_name]
    if {![dict exists $worst $port] || $slack < [dict get $worst $port]} { dict set worst $port $slack }
  }
}
if {$copies == 0} { eco_fail "no copy of $master in $::env(ECO_ODB)" }
if {![dict size $worst]} { eco_fail "no pin of $master is timed" }

set channel [open $::env(ECO_OUT) w]
puts $channel "port,top_slack_ps"
foreach port [lsort -dictionary [dict keys $worst]] {
  puts $channel "$port,[format %.3f [dict get $worst $port]]"
}
close $channel
puts "ECO context: $copies copies of $master, [dict size $worst] timed pins"

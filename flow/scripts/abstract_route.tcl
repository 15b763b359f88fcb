# Every signal pin of the abstract is wired to a pin of a test die around it and routed, so that a
# pin that a chip's router cannot reach cleanly shows as a violation.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ROUTE_LEF)
read_liberty $::env(ROUTE_LIB)

# TEST DIE NETLIST
set master [[ord::get_db] findMaster $::env(ROUTE_MACRO)]
set names {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend names [$mterm getName] [string tolower [$mterm getIoType]]
}
# Bus bits are joined into one connection a bus, highest bit first.
set netlist [open $::env(ROUTE_DIR)/test_die.v w]
set ports {}
set index 0
foreach {name direction} $names {
  lappend ports "p$index"
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict set buses $base $bit "p$index"
  } else {
    dict set buses $name {} "p$index"
  }
  incr index
}
set connections {}
dict for {base bits} $buses {
  if {[dict exists $bits {}]} {
    lappend connections ".$base\([dict get $bits {}]\)"
    continue
  }
  set order [lsort -integer -decreasing [dict keys $bits]]
  lappend connections ".$base\(\{[join [lmap bit $order { dict get $bits $bit }] {, }]\}\)"
}
puts $netlist "module test_die ([join $ports {, }]);"
set index 0
foreach {name direction} $names {
  puts $netlist "  $direction p$index;"
  incr index
}
puts $netlist "  $::env(ROUTE_MACRO) u ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $::env(ROUTE_DIR)/test_die.v
link_design test_die

# FLOORPLAN
# The block stands 40 um inside the test die, on the tracks of its pins.
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 80}] [expr {$height + 80}]] \
  -core_area [list 20 20 [expr {$width + 60}] [expr {$height + 60}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u -location {40 40} -orientation R0
set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5

# ROUTING
global_route
detailed_route -output_drc $::env(ROUTE_DIR)/drc.rpt
set markers 0
set report [open $::env(ROUTE_DIR)/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $report
puts "ROUTE nets [expr {[llength $names] / 2}] violations $markers"

source [file dirname [info script]]/eco_libraries.tcl

eco_need_files [list $::env(ECO_ODB) {*}$::env(ECO_MACRO_LIBS)]
eco_read_libraries slow $::env(ECO_MACRO_LIBS)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set removed {}
if {$::env(ECO_REMOVED) ne ""} {
  eco_need_files [list $::env(ECO_REMOVED)]
  set channel [open $::env(ECO_REMOVED)]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} { lappend removed $name }
  }
  close $channel
}

# GLOBAL ROUTING, INCREMENTAL
# The level's own layer capacities, as its global route had them.
foreach script $::env(ECO_GRT_TCL) { source $script }
global_route -start_incremental

# REMOVAL
# The loads of each buffer's output are noted first, since the removal joins them to the input's
# net, whose wires then no longer reach them. A neighbour's dont_touch is lifted for the removal
# and set again after it.
set loads_of_removed {}
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { eco_fail "$name is not in $::env(ECO_ODB)" }
  set loads {}
  set kept {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[$iterm isOutputSignal]} { lappend loads [list $name [$neighbour getName] [[$other getMTerm] getName]] }
      if {[$neighbour isDoNotTouch]} {
        lappend kept $neighbour
        $neighbour setDoNotTouch 0
      }
    }
    if {[$iterm isOutputSignal]} {
      foreach bterm [$net getBTerms] { lappend loads [list $name "" [$bterm getName]] }
    }
  }
  remove_buffers [list $name]
  if {[$block findInst $name] ne "NULL"} { eco_fail "$name could not be removed" }
  foreach neighbour $kept { $neighbour setDoNotTouch 1 }
  lappend loads_of_removed {*}$loads
}

# Only the joined nets lose their wires. A load names its net once every removal is done, since
# a chain of removed buffers joins several nets into one.
set touched [dict create]
set joined [dict create]
foreach load $loads_of_removed {
  lassign $load buffer inst_name pin_name
  if {$inst_name eq ""} {
    set net [[$block findBTerm $pin_name] getNet]
  } else {
    # The load may be a buffer of the same chain, removed after this one.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
  }
  if {$net eq "NULL"} { eco_fail "a load of a removed buffer lost its net" }
  dict set touched [$net getName] $net
  dict lappend joined [$net getName] $buffer
}
# Hold buffers that take the smallest buffer of their threshold move their pins, so their nets are
# routed again too.
if {[info exists ::env(ECO_RESIZED)] && $::env(ECO_RESIZED) ne ""} {
  eco_need_files [list $::env(ECO_RESIZED)]
  set channel [open $::env(ECO_RESIZED)]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { eco_fail "resized cell $name is not in $::env(ECO_ODB)" }
    if {![regexp {^BUFx[0-9f]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      eco_fail "$name is no buffer to resize"
    }
    replace_cell [get_cells $name] [get_lib_cells */BUFx2_ASAP7_75t_$vt]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
      dict lappend joined [$net getName] $name
    }
  }
  close $channel
}

set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "ECO removed [llength $removed] buffers, rerouting $rerouted nets"
global_route -end_incremental

# DETAILED ROUTING
if {$rerouted} {
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
}

# FILL AND SUPPLIES
# The removed buffers leave gaps, which take filler cells, and every cell is joined to the rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT_ODB)
if {[info exists ::env(ECO_DEF_OUT)] && $::env(ECO_DEF_OUT) ne ""} { write_def $::env(ECO_DEF_OUT) }
if {[info exists ::env(ECO_VERILOG_OUT)] && $::env(ECO_VERILOG_OUT) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(ECO_VERILOG_OUT)
}

# Each joined net with the buffers that it replaced, for the check after routing.
if {[info exists ::env(ECO_JOINED_OUT)] && $::env(ECO_JOINED_OUT) ne ""} {
  set channel [open $::env(ECO_JOINED_OUT) w]
  dict for {net buffers} $joined { puts $channel "$net [lsort -unique $buffers]" }
  close $channel
}

# The flow's own extraction of the routed result, as the final report makes it: the platform's
# layer values and the level's own hook first, since the extraction takes its resistances from them.
if {[info exists ::env(ECO_SPEF_OUT)] && $::env(ECO_SPEF_OUT) ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  foreach script $::env(ECO_EXTRACT_TCL) { source $script }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF_OUT)
}
puts "ECO done: [llength $removed] buffers out, $rerouted nets rerouted"

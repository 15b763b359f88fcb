set corner $::env(HOLD_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]

proc fail {message} {
  puts "HOLD ERROR $message"
  exit 1
}

set inputs [list $::env(HOLD_ODB) $::env(HOLD_SDC) {*}$::env(HOLD_MACRO_LIBS)]
if {$::env(HOLD_PARASITICS) ni {placement global_routing}} { lappend inputs $::env(HOLD_PARASITICS) }
foreach file $inputs {
  if {![file readable $file]} { fail "missing input $file" }
}

# LIBRARIES
# One corner a session, as sign-off times them.
foreach vt {RVT LVT SLVT} {
  foreach kind {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_211120.lib.gz }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach lib $::env(HOLD_MACRO_LIBS) { read_liberty $lib }

# DESIGN AND CONSTRAINTS
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Estimates are made as the flow's own stage made them.
if {[info exists ::env(HOLD_ESTIMATES_TCL)] && $::env(HOLD_ESTIMATES_TCL) ne ""} { source $::env(HOLD_ESTIMATES_TCL) }
switch $::env(HOLD_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { read_spef $::env(HOLD_PARASITICS) }
}

# CELLS
# Cell area counts the standard cells only, without macros, blocks, taps and fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {![string match $pattern [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    fail "[$inst getName] is named like a hold buffer but is a [$master getName]"
  }
  lappend holds [list [$inst getName] [$master getName] $area]
}
if {![llength $holds]} { fail "no cell of $::env(HOLD_ODB) is named $pattern" }
puts "HOLD cells $cell_count area [format %.2f $cell_area] hold_cells [llength $holds]"

# PATH ENDS
# A register or macro start counts from its clock pin, a port from its input delay.
proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} { return "" }
  foreach other [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $other direction] eq "input" && [get_property $other is_register_clock]} { return $other }
  }
  return ""
}

proc kind_of {pin} {
  if {[get_property $pin is_port]} { return port }
  return [get_property [get_property $pin instance] ref_name]
}

proc ps {value} {
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
  format %.2f $value
}

proc describe {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set launch_pin [clock_pin_of $start]
  if {$launch_pin ne ""} {
    set launch [get_property $launch_pin arrival_min_rise]
  } else {
    set launch [get_property [lindex [get_property $path points] 0] arrival]
  }
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture [expr {$capture_pin eq "" || $capture_pin eq "NULL" ? "" : [get_property $capture_pin arrival_max_rise]}]
  list [get_full_name $start] [kind_of $start] [get_full_name $end] [kind_of $end] \
    [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}] \
    [ps $launch] [ps $capture] [ps [get_property $path slack]]
}

proc write_row {channel fields} {
  foreach field $fields {
    if {[string first , $field] >= 0} { fail "a name holds a comma: $field" }
  }
  puts $channel [join $fields ,]
}

set columns {start start_kind end end_kind start_clock end_clock launch_ps capture_ps slack_ps}

# EVERY ENDPOINT
# The worst hold path of each endpoint, so that a class with no hold buffer still shows its paths.
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $ends]} { fail "no hold path is timed" }
set channel [open $::env(HOLD_OUT).ends.csv w]
write_row $channel $columns
foreach path $ends { write_row $channel [describe $path] }
close $channel
puts "HOLD endpoints [llength $ends]"

# HOLD BUFFERS
# A buffer can delay several paths, such as a queue entry's own loop besides the write into it, so
# the worst few through it are kept, and the one that fails worst without the buffers decides.
set pairs [dict create]
set through [dict create]
foreach entry $holds {
  set name [lindex $entry 0]
  set keys {}
  foreach path [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 8 \
      -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set fields [describe $path]
    set key "[lindex $fields 0] [lindex $fields 2]"
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list [get_property $path startpoint] [get_property $path endpoint] $fields]
    }
    lappend keys $key
  }
  dict set through $name $keys
}

# WITHOUT THE BUFFERS
# The buffers come out in memory and the same starts and ends are timed again. The nets that join
# lose their extracted parasitics and are estimated from the placement. A buffer between a port
# and its kept port buffer would stay, so its neighbours are freed here, in this session only.
set names [lmap entry $holds { lindex $entry 0 }]
foreach name $names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 0
    foreach other [$net getITerms] { [$other getInst] setDoNotTouch 0 }
  }
}
remove_buffers $names
set left [llength [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] $pattern]]
if {$left} { fail "$left of [llength $names] hold buffers could not be removed" }
set without [dict create]
dict for {key entry} $pairs {
  lassign $entry start end
  set from [expr {[get_property $start is_port] ? [list -from $start] : [list -through $start]}]
  set path [lindex [find_timing_paths {*}$from -to $end -path_delay min] 0]
  dict set without $key [expr {$path eq "" ? "" : [ps [get_property $path slack]]}]
}

set channel [open $::env(HOLD_OUT).buffers.csv w]
write_row $channel [list buffer master area_um2 {*}$columns slack_without_ps paths]
foreach entry $holds {
  lassign $entry name master area
  set keys [dict get $through $name]
  set best ""
  foreach key $keys {
    set value [dict get $without $key]
    set rank [expr {$value eq "" ? 1e9 : $value}]
    if {$best eq "" || $rank < $best_rank} {
      set best $key
      set best_rank $rank
    }
  }
  if {$best eq ""} {
    write_row $channel [list $name $master [format %.4f $area] {*}[lrepeat [llength $columns] ""] "" 0]
  } else {
    write_row $channel [list $name $master [format %.4f $area] {*}[lindex [dict get $pairs $best] 2] \
      [dict get $without $best] [llength $keys]]
  }
}
close $channel

set channel [open $::env(HOLD_OUT).cells.txt w]
puts $channel "cells $cell_count"
puts $channel "cell_area_um2 [format %.4f $cell_area]"
puts $channel "hold_cells [llength $holds]"
close $channel
puts "HOLD done $::env(HOLD_MODE) $corner"

source [file dirname [info script]]/eco_libraries.tcl

set margin $::env(RECOVERY_SETUP_MARGIN)
eco_need_files [list $::env(ECO_ODB) {*}$::env(ECO_SPEF) $::env(ECO_SDC) {*}$::env(ECO_MACRO_LIBS)]
eco_read_libraries slow $::env(ECO_MACRO_LIBS)
eco_load $::env(ECO_ODB) $::env(ECO_SPEF) $::env(ECO_SDC)

proc higher_vt {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set target [string range $name 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$target] ne ""} { return $target }
      return ""
    }
  }
  return ""
}

proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc worst_setup {} { eco_worst max }

# Pins over a slew, capacitance or fanout limit, each given as the instance that drives it.
proc electrical_drivers {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_property $driver instance]]
    }
  }
  lsort -unique $drivers
}

# The port buffers are dont_touch, which the swap must not lose.
proc swap_cell {inst target} {
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  set kept [$db_inst isDoNotTouch]
  if {$kept} { $db_inst setDoNotTouch 0 }
  replace_cell $inst [get_lib_cells */$target]
  if {$kept} { $db_inst setDoNotTouch 1 }
}

proc put_back {names} {
  upvar 1 batch batch
  set count 0
  foreach name $names {
    if {![dict exists $batch $name]} continue
    swap_cell [get_cells $name] [dict get $batch $name]
    dict unset batch $name
    incr count
  }
  return $count
}

# SLACK THAT THE TOP AND FLAT TIMING LEAN ON
# Each context file gives, for a port or an endpoint inside this level, the worst slack that the
# level above reads there: the top's at a pin of the tile (eco_block_context.tcl), or flat timing's
# at a register inside it (eco_flat_context.tcl). Where that is below this level's own slack, a
# path through the port or to the endpoint may lose only that slack beyond the margin.
set floors [dict create]
if {[info exists ::env(ECO_CONTEXT)] && $::env(ECO_CONTEXT) ne ""} {
  eco_need_files $::env(ECO_CONTEXT)
  set above [dict create]
  foreach file $::env(ECO_CONTEXT) {
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] name slack
      if {![dict exists $above $name] || $slack < [dict get $above $name]} { dict set above $name $slack }
    }
    close $channel
  }
  dict for {name slack} $above {
    set object [get_ports -quiet $name]
    if {$object eq ""} { set object [get_pins -quiet $name] }
    if {$object eq ""} { eco_fail "context name $name is no port or pin here" }
    set own [get_property $object slack_max]
    if {$own eq "" || $own eq "INF"} continue
    set floor [expr {$own - max(0.0, min($own, $slack) - $margin)}]
    if {$floor > $margin} { dict set floors $name $floor }
  }
  puts "ECO [dict size $floors] ports and endpoints keep more than the margin for the level above"
}

proc short_context {floors} {
  set cells {}
  dict for {name floor} $floors {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      set object $port
    } else {
      set side -to
      set object [get_pins $name]
    }
    foreach path [find_timing_paths $side $object -path_delay max -slack_max $floor -group_path_count 1000 \
        -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} { lappend cells [get_full_name [get_property $pin instance]] }
      }
    }
  }
  return $cells
}

# BEFORE
set start_setup [worst_setup]
set start_electrical [electrical_drivers]
lassign [eco_leakage_by_vt] start_leakage start_count
puts "ECO start setup [format %.2f $start_setup] ps, electrical [llength $start_electrical]"
if {$start_setup < $margin} { eco_fail "setup starts at [format %.2f $start_setup] ps, under the margin of $margin ps" }

# SWAPS
# A cell steps up one threshold at a time, where its worst path has slack to spare. The batches go
# from wide spare slack to narrow, and a batch's cells on any path that then misses the margin, or
# that drive a pin over a limit, go back.
set cells [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} [eco_logic_cells]]
# Cells that flat timing found on a path under its margin after an earlier attempt keep their
# thresholds.
if {[info exists ::env(ECO_KEEP_CELLS)] && $::env(ECO_KEEP_CELLS) ne ""} {
  eco_need_files [list $::env(ECO_KEEP_CELLS)]
  set channel [open $::env(ECO_KEEP_CELLS)]
  set held [dict create]
  foreach name [split [read $channel] "\n"] {
    if {$name ne ""} { dict set held $name 1 }
  }
  close $channel
  set cells [lmap inst $cells { if {[dict exists $held [get_full_name $inst]]} continue; set inst }]
  puts "ECO [dict size $held] cells held by flat timing"
}
puts "ECO candidates [llength $cells]"
set swapped [dict create]
foreach spare {200 120 80 50 35 25 18 12 8 5 3 1.5 0} {
  set batch [dict create]
  foreach inst $cells {
    set master [get_property $inst ref_name]
    set target [higher_vt $master]
    if {$target eq "" || [cell_slack $inst] < $margin + $spare} continue
    dict set batch [get_full_name $inst] $master
    swap_cell $inst $target
  }
  set tried [dict size $batch]
  set returned 0
  for {set round 1} {$round <= 50} {incr round} {
    set late {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        lappend late [get_full_name [get_property $pin instance]]
      }
    }
    lappend late {*}[short_context $floors]
    set over {}
    foreach name [electrical_drivers] {
      if {$name ni $start_electrical} { lappend over $name }
    }
    if {![llength $late] && ![llength $over]} break
    set back [put_back [lsort -unique [concat $late $over]]]
    incr returned $back
    if {$back == 0} { eco_fail "paths miss the margin or limits are broken, with no cell of this batch on them" }
  }
  if {$round > 50} { eco_fail "the batch for $spare ps of spare slack did not settle" }
  dict for {name master} $batch {
    if {![dict exists $swapped $name]} { dict set swapped $name $master }
  }
  puts "ECO spare $spare ps: swapped [expr {$tried - $returned}] of $tried, setup [format %.2f [worst_setup]] ps"
}

# AFTER
set end_setup [worst_setup]
lassign [eco_leakage_by_vt] end_leakage end_count
set report [open $::env(ECO_REPORT) w]
puts $report "setup_before_ps [format %.3f $start_setup]"
puts $report "setup_after_ps [format %.3f $end_setup]"
puts $report "setup_margin_ps $margin"
foreach vt {SL L R} {
  puts $report "cells_${vt}_before [dict get $start_count $vt]"
  puts $report "cells_${vt}_after [dict get $end_count $vt]"
  puts $report "leakage_${vt}_before_uw [format %.4f [expr {[dict get $start_leakage $vt] * 1e6}]]"
  puts $report "leakage_${vt}_after_uw [format %.4f [expr {[dict get $end_leakage $vt] * 1e6}]]"
}
set moves [dict create]
dict for {name master} $swapped {
  set now [get_property [get_cells $name] ref_name]
  if {$now eq $master} continue
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> from
  regexp {_ASAP7_75t_(R|L|SL)$} $now -> to
  dict incr moves "swapped_${from}_${to}"
}
dict for {move count} $moves { puts $report "$move $count" }
close $report

set list [open $::env(ECO_REPORT).cells w]
dict for {name master} $swapped {
  set now [get_property [get_cells $name] ref_name]
  if {$now ne $master} { puts $list "$name $master $now" }
}
close $list

write_db $::env(ECO_OUT_ODB)
# The netlist for flat timing, without the masters that have no timing view, as the final report
# writes it.
if {[info exists ::env(ECO_VERILOG_OUT)] && $::env(ECO_VERILOG_OUT) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[get_lib_cells -quiet */[$master getName]] eq ""} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(ECO_VERILOG_OUT)
}
puts "ECO done: setup [format %.2f $end_setup] ps"

source [file dirname [info script]]/eco_libraries.tcl

# FLAT SLACK OF ONE LEVEL'S ENDPOINTS
# The top with every copy of the block in place, each with its own routed netlist and parasitics,
# as flat timing reads them, in one mode and corner. For each endpoint of the level in scope
# (block: inside the copies, top: outside them) that flat timing reads within the window, the
# worst slack is written, an endpoint inside the block by its name there and worst over the
# copies. That level's ECO spends on such an endpoint only the flat slack beyond the margin.
set corner $::env(ECO_CORNER)
set side $::env(ECO_SIDE)
set block $::env(ECO_BLOCK)
eco_need_files [list $::env(ECO_NETLIST) $::env(ECO_SPEF) $::env(ECO_BLOCK_NETLIST) $::env(ECO_BLOCK_SPEF) \
  $::env(ECO_SDC) {*}$::env(ECO_MACRO_LIBS)]
eco_read_libraries $corner $::env(ECO_MACRO_LIBS)
read_verilog $::env(ECO_BLOCK_NETLIST)
read_verilog $::env(ECO_NETLIST)
if {![link_design -no_black_boxes $::env(ECO_TOP)]} { eco_fail "$::env(ECO_TOP) does not link" }
read_spef $::env(ECO_SPEF)
set copies [get_cells -hierarchical -filter "ref_name == $block"]
if {![llength $copies]} { eco_fail "no copy of $block" }
foreach copy $copies { read_spef -path [get_full_name $copy] $::env(ECO_BLOCK_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set names [dict create]
foreach copy $copies { dict set names [get_full_name $copy] 1 }
set worst [dict create]
foreach path [find_timing_paths -path_delay $side -slack_max $::env(ECO_WINDOW) -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set slash [string first / $end]
  set in_copy [expr {$slash >= 0 && [dict exists $names [string range $end 0 $slash-1]]}]
  if {$::env(ECO_SCOPE) eq "block"} {
    if {!$in_copy} continue
    set inside [string range $end $slash+1 end]
  } else {
    if {$in_copy} continue
    set inside $end
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $inside] || $slack < [dict get $worst $inside]} { dict set worst $inside $slack }
}
# The top's nets on those paths, for the check of hold after routing.
if {[info exists ::env(ECO_NETS_OUT)] && $::env(ECO_NETS_OUT) ne ""} {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay $side -slack_max $::env(ECO_WINDOW) -group_path_count 1000000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net eq ""} continue
      set full [get_full_name $net]
      set slash [string first / $full]
      if {$slash >= 0 && [dict exists $names [string range $full 0 $slash-1]]} continue
      dict set nets [string map {\\/ /} $full] 1
    }
  }
  set channel [open $::env(ECO_NETS_OUT) w]
  foreach net [lsort [dict keys $nets]] { puts $channel $net }
  close $channel
}

# The level's cells on those paths, several paths an endpoint, for the check of the swaps: a cell
# that a swap slowed on a path that flat timing reads under the window keeps its threshold.
if {[info exists ::env(ECO_CELLS_OUT)] && $::env(ECO_CELLS_OUT) ne ""} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay $side -slack_max $::env(ECO_WINDOW) -group_path_count 1000000 \
      -endpoint_path_count 10] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set full [get_full_name [get_property $pin instance]]
      set slash [string first / $full]
      set in_copy [expr {$slash >= 0 && [dict exists $names [string range $full 0 $slash-1]]}]
      if {$::env(ECO_SCOPE) eq "block"} {
        if {!$in_copy} continue
        set full [string range $full $slash+1 end]
      } elseif {$in_copy} continue
      dict set cells [string map {\\/ /} $full] 1
    }
  }
  set channel [open $::env(ECO_CELLS_OUT) w]
  foreach cell [lsort [dict keys $cells]] { puts $channel $cell }
  close $channel
  puts "ECO flat cells: [dict size $cells] cells of the $::env(ECO_SCOPE) on paths within $::env(ECO_WINDOW) ps"
}

set channel [open $::env(ECO_OUT) w]
puts $channel "pin,flat_slack_ps"
foreach pin [lsort -dictionary [dict keys $worst]] {
  puts $channel "$pin,[format %.3f [dict get $worst $pin]]"
}
close $channel
puts "ECO flat context: [llength $copies] copies of $block, [dict size $worst] endpoints of the $::env(ECO_SCOPE) within $::env(ECO_WINDOW) ps"

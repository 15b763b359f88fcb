# Setup and hold of the routed design with each hardened block's netlist and parasitics in place.
# Each session loads one corner, because with both loaded the clock latencies mix them.
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]

set inputs [list $::env(FLAT_NETLIST) $::env(FLAT_SPEF) $::env(FLAT_SDC)]
if {$block ne ""} {
  lappend inputs $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FLAT ERROR missing input $file"
    exit 1
  }
}

# LIBRARIES
# The first file sets the time unit. The SRAMs have a typical view only, which the SDC derates.
foreach vt {RVT LVT SLVT} {
  foreach kind {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_211120.lib.gz }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
if {$top eq "upb_top"} {
  foreach lib $::env(FLAT_SRAM_LIBS) { read_liberty $lib }
}

# NETLISTS
# The block's module comes from its own routed netlist, so that every copy is timed cell by cell.
if {$block ne ""} {
  read_verilog $::env(FLAT_BLOCK_NETLIST)
}
read_verilog $::env(FLAT_NETLIST)
if {![link_design -no_black_boxes $top]} {
  puts "FLAT ERROR $top does not link: a cell or module is missing"
  exit 1
}

# PARASITICS
read_spef $::env(FLAT_SPEF)
set copies {}
if {$block ne ""} {
  set copies [get_cells -hierarchical -filter "ref_name == $block"]
  if {[llength $copies] == 0} {
    puts "FLAT ERROR $top holds no instance of $block"
    exit 1
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
  }
}
puts "FLAT copies [llength $copies]"

# A driver without parasitics is a fault unless its net has no load, as on an unused adder carry.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "FLAT ERROR unannotated driver $name not found"
    incr loaded
    continue
  }
  # An output left open has the null net.
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net]] > 0} {
    puts "FLAT unannotated $name"
    incr loaded
  }
}
puts "FLAT unannotated_loaded $loaded"

# CONSTRAINTS
# The port budgets of the SDC follow the routed clock tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# REPORTS
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -fields {slew cap} -digits 1

# PORT PATHS
# The worst path of each edge through both end bits of every bus and through every other port,
# as JSON, which the comparison with the top's timing views reads.
set sample {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
  } else {
    lappend sample $name
  }
}
dict for {base list} $bits {
  set list [lsort -integer $list]
  lappend sample "$base\[[lindex $list 0]\]" "$base\[[lindex $list end]\]"
}
foreach name [lsort $sample] {
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  foreach edge {rise fall} {
    foreach delay {max min} {
      puts "FLAT port $name $edge $delay"
      report_checks -${edge}_$side $port -path_delay $delay -format json
    }
  }
}

# Worst slack by the instance that captures, so that a miss inside a block shows which copy.
foreach check {max min} {
  set worst [dict create]
  foreach pin [get_pins -hierarchical */D] {
    set slack [get_property $pin slack_$check]
    if {$slack eq "INF"} continue
    set name [get_full_name $pin]
    set where $top
    foreach copy $copies {
      if {[string first "[get_full_name $copy]/" $name] == 0} { set where [get_full_name $copy] }
    }
    if {![dict exists $worst $where] || $slack < [dict get $worst $where]} { dict set worst $where $slack }
  }
  dict for {where slack} $worst { puts [format "FLAT %s_by_instance %s %.1f" $check $where $slack] }
}

# SUMMARY
# figure NAME COMMAND prints the last number that COMMAND reports.
proc figure {name command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9]+(\.[0-9]+)?)\s*$} $text -> value]} {
    puts "FLAT ERROR no figure in the output of $command"
    exit 1
  }
  puts "FLAT $name $value"
}
figure setup_wns_ps {report_worst_slack -max -digits 2}
figure setup_tns_ps {report_tns -max -digits 2}
figure hold_wns_ps {report_worst_slack -min -digits 2}
figure hold_tns_ps {report_tns -min -digits 2}
puts "FLAT done $top $corner"

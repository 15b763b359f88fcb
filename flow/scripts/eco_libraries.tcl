# The cells of one corner in three thresholds, then the level's macro views. One corner a session,
# as sign-off times them.
proc eco_read_libraries {corner macro_libs} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach kind {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_211120.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach lib $macro_libs { read_liberty $lib }
}

proc eco_fail {message} {
  puts "ECO ERROR $message"
  exit 1
}

proc eco_need_files {files} {
  foreach file $files {
    if {![file readable $file]} { eco_fail "missing input $file" }
  }
}

# The parasitics come first, because the port budgets of the SDC count from the registers' mean
# clock arrival, which the helper reads when the SDC is sourced. With several extractions of the
# same layout each gets a scene of its own, and every slack is the worst of them. A session that
# joins nets has every net estimated from the placement first, as the flow's stages estimate them,
# and each extraction then replaces the estimates of the nets it holds. A joined net is estimated
# again.
proc eco_load {odb spefs sdc {estimate 0}} {
  read_db $odb
  if {$estimate} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {[info exists ::env(ECO_ESTIMATES_TCL)] && $::env(ECO_ESTIMATES_TCL) ne ""} { source $::env(ECO_ESTIMATES_TCL) }
    estimate_parasitics -placement
  }
  if {[llength $spefs] == 1} {
    read_spef [lindex $spefs 0]
  } else {
    set libs [lmap lib [get_libs *] { get_name $lib }]
    set index 0
    foreach spef $spefs {
      incr index
      read_spef -name extraction$index $spef
      define_scene extraction$index -liberty $libs -spef extraction$index
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Standard cells that the ECO may change: no macro, block, tap, filler, tie, flop, clock gate or
# clock-tree cell. Of the cells marked dont_touch only the port buffers can change, and then only
# their threshold, so that every port keeps its buffer.
proc eco_logic_cells {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [get_cells *] {
    set db_inst [$block findInst [get_full_name $inst]]
    set master [$db_inst getMaster]
    if {[$master isBlock]} continue
    if {[$db_inst isDoNotTouch] && ![string match BUF* [$master getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE|ICG)} [$master getName]]} continue
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell eq "" || [get_property $cell is_sequential]} continue
    set on_clock 0
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin]} {
        set on_clock 1
        break
      }
    }
    if {!$on_clock} { lappend found $inst }
  }
  return $found
}

proc eco_leakage_by_vt {} {
  set corner [sta::cmd_corner]
  set total [dict create R 0.0 L 0.0 SL 0.0]
  set count [dict create R 0 L 0 SL 0]
  foreach inst [get_cells *] {
    set name [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] || [get_lib_cells -quiet */$name] eq ""} continue
    dict set total $vt [expr {[dict get $total $vt] + [lindex [sta::instance_power $inst $corner] 2]}]
    dict incr count $vt
  }
  list $total $count
}

# Worst slack over every path group.
proc eco_worst {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { eco_fail "no $side path is timed" }
  get_property $path slack
}

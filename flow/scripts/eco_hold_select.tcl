source [file dirname [info script]]/eco_libraries.tcl

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set margin $::env(RECOVERY_HOLD_MARGIN)
eco_need_files [list $::env(ECO_ODB) {*}$::env(ECO_SPEF) $::env(ECO_SDC) {*}$::env(ECO_MACRO_LIBS)]
eco_read_libraries $corner $::env(ECO_MACRO_LIBS)
eco_load $::env(ECO_ODB) $::env(ECO_SPEF) $::env(ECO_SDC) 1
set block [ord::get_db_block]

# HOLD BUFFERS
set holds {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend holds [$inst getName]
  }
}
if {![llength $holds]} { eco_fail "no hold buffer in $::env(ECO_ODB)" }
set holds [lsort -dictionary $holds]

# A buffer next to a kept port buffer shares its dont_touch, which is lifted for the removal and
# set again on the neighbours after it. A buffer that the removal still refuses stays.
proc remove_hold {name} {
  set block [ord::get_db_block]
  set kept {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[$inst getName] ne $name && [$inst isDoNotTouch]} {
        lappend kept [$inst getName]
        $inst setDoNotTouch 0
      }
    }
  }
  remove_buffers [list $name]
  foreach other $kept { [$block findInst $other] setDoNotTouch 1 }
  expr {[$block findInst $name] eq "NULL"}
}

# Buffers already taken out by earlier rounds.
set removed {}
if {[info exists ::env(ECO_REMOVED)] && $::env(ECO_REMOVED) ne ""} {
  set channel [open $::env(ECO_REMOVED)]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} { lappend removed $name }
  }
  close $channel
}
foreach name $removed {
  if {$name ni $holds} { eco_fail "$name of the removal list is no hold buffer here" }
  if {![remove_hold $name]} { eco_fail "$name of the removal list could not be removed" }
}

# Buffers that a check after routing put back stay.
set keep [dict create]
if {[info exists ::env(ECO_KEEP)] && $::env(ECO_KEEP) ne "" && [file exists $::env(ECO_KEEP)]} {
  set channel [open $::env(ECO_KEEP)]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} { dict set keep $name 1 }
  }
  close $channel
}

# MARGIN BY PATH
# At FF, paths from the core_clk data inputs keep a margin of their own: flat timing counts their
# budgets from the mean clock of every register, tiles included, which it reads earlier than the
# top's registers alone. The AXI4-Lite inputs carry the cfg_clk port wire's gap in shift mode.
set rules {}
if {$corner eq "fast"} {
  set core_inputs [get_ports -quiet {nd_* pt_* rs_tready core_rst_n}]
  lappend rules [list $core_inputs $::env(RECOVERY_INPUT_HOLD_MARGIN)]
}
if {$mode eq "shift"} {
  lappend rules [list [get_ports axil_*] $::env(RECOVERY_PORT_HOLD_MARGIN)]
}
set reach {}
foreach rule $rules {
  set pins [dict create]
  foreach pin [get_fanout -from [lindex $rule 0] -flat] { dict set pins [get_full_name $pin] 1 }
  lappend reach $pins
}

proc buffer_delay {name} {
  set worst 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    if {$in eq "" || $out eq "" || $in eq "INF" || $out eq "INF" || $in eq "-INF" || $out eq "-INF"} continue
    set worst [expr {max($worst, $out - $in)}]
  }
  return $worst
}

proc slack_through {name {from {}}} {
  set path [lindex [find_timing_paths {*}$from -through [get_pins $name/Y] -path_delay min -sort_by_slack] 0]
  if {$path eq ""} { return "" }
  get_property $path slack
}

# A buffer that stays can take the smallest buffer of its threshold, for less area, where the
# hold paths through it keep their margin; at light loads BUFx2 is the faster one.
proc smaller_master {name} {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^BUFx(3|4|4f|5|6f)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} { return "" }
  return BUFx2_ASAP7_75t_$vt
}

proc hold_need {name slack_name delay} {
  upvar 1 rules rules reach reach margin margin
  set need $margin
  set without [expr {$slack_name - $delay}]
  foreach rule $rules pins $reach {
    if {![dict exists $pins $name/A]} continue
    lassign $rule ports rule_margin
    set rule_slack [slack_through $name [list -from $ports]]
    if {$rule_slack eq ""} continue
    set rule_without [expr {$rule_slack - $delay}]
    if {$rule_without - $rule_margin < $without - $need} {
      set without $rule_without
      set need $rule_margin
    }
  }
  list $without $need
}

set resizing [expr {[info exists ::env(ECO_RESIZE)] && $::env(ECO_RESIZE)}]

# GREEDY REMOVAL
# In the same order in every mode and corner, a buffer comes out where the worst hold path through
# it, less the buffer's own delay, keeps the margin. Timing follows each removal, so a second
# buffer on the same path sees the first one gone.
set channel [open $::env(ECO_OUT) w]
puts $channel "buffer,action,slack_ps,delay_ps,without_ps,margin_ps"
set taken 0
foreach name $holds {
  if {$name in $removed} continue
  if {[dict exists $keep $name]} {
    puts $channel "$name,kept,,,,put back"
    continue
  }
  set slack [slack_through $name]
  set delay [buffer_delay $name]
  if {$slack eq ""} {
    puts $channel "$name,untimed,,[format %.2f $delay],,$margin"
    continue
  }
  if {$resizing} {
    # The resizing round keeps every buffer and tries the smaller master in place.
    set target [smaller_master $name]
    set action kept
    if {$target ne ""} {
      set master [get_property [get_cells $name] ref_name]
      replace_cell [get_cells $name] [get_lib_cells */$target]
      lassign [hold_need $name [slack_through $name] 0.0] after need
      if {$after >= $need} {
        set action resized
        incr taken
      } else {
        replace_cell [get_cells $name] [get_lib_cells */$master]
      }
    }
    puts $channel "$name,$action,[format %.2f $slack],[format %.2f $delay],,$margin"
    continue
  }
  lassign [hold_need $name $slack $delay] without need
  if {$without < $need} {
    set action kept
  } elseif {[remove_hold $name]} {
    set action removed
    incr taken
  } else {
    set action refused
  }
  puts $channel "$name,$action,[format %.2f $slack],[format %.2f $delay],[format %.2f $without],$need"
}
close $channel

# CHECK
set worst [eco_worst min]
puts "ECO $mode $corner: [llength $holds] hold buffers, [llength $removed] out before, $taken more out, worst hold [format %.2f $worst] ps"

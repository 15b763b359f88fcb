set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# The net behind the root cell, whichever buffer, delay cell or inverter the tree builder chose.
proc clock_root_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [$output getNet] }
    }
  }
  utl::error FLW 917 "No cell of the $port tree stands on its port net."
}

# DELAY CHAINS
# A chain of buffers before a clock pin or after a root delays it until it meets the arrival that it
# is balanced against, at both corners. The tree's wires and its LVT and SLVT cells scale less from
# FF to SS than an RVT buffer does, so each step takes the RVT or the SLVT buffer, whichever delays
# SS and FF nearest the ratio of the two corners' gaps, and the chain ends once the larger gap no
# longer shrinks. Taking the larger step each time left cfg_clk 38 ps after core_clk at SS and
# 39 ps before it at FF (top_hold_3). GAPS gives the target's arrival less the pin's at SS and FF,
# in ps.
set ::delay_cells {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL}

proc gap_size {gaps} { tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }] }

proc delay_chain {gaps insert} {
  set added 0
  while {$added < 40} {
    lassign [{*}$gaps] slow fast
    set size [gap_size [list $slow $fast]]
    set inst [{*}$insert]
    estimate_parasitics -placement
    set choice ""
    foreach cell $::delay_cells {
      replace_cell $inst $cell
      lassign [{*}$gaps] next_slow next_fast
      if {[gap_size [list $next_slow $next_fast]] >= $size} continue
      set step_slow [expr {$slow - $next_slow}]
      set step_fast [expr {$fast - $next_fast}]
      if {$slow > 0 && $fast > 0 && $step_slow > 0 && $step_fast > 0} {
        set rank [expr {abs(log($step_slow / $step_fast * $fast / $slow))}]
      } else {
        set rank [gap_size [list $next_slow $next_fast]]
      }
      if {$choice eq "" || $rank < $best} {
        set choice $cell
        set best $rank
      }
    }
    if {$choice eq ""} {
      remove_buffers [list [get_full_name $inst]]
      estimate_parasitics -placement
      break
    }
    replace_cell $inst $choice
    incr added
  }
  return $added
}

# CFG_CLK
# The core clock's tree is long, because its registers must wait for the tiles' own trees, and the
# cfg_clk tree, with 190 registers, is short. The two clocks are timed together, so the gap would
# cost hold buffers on every path between them. A chain after the cfg_clk root delays that tree
# until its mean arrival comes as near the core clock's as it can at both corners. Balanced at SS
# alone with RVT buffers, cfg_clk stood 22 ps after core_clk there and 47 ps before it at FF
# (top_hold_2).
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::core [list [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]

proc cfg_gaps {} {
  lassign $::core slow fast
  list [expr {$slow - [mean_clock_arrival cfg_clk slow]}] [expr {$fast - [mean_clock_arrival cfg_clk fast]}]
}

proc cfg_delay {} {
  set net [clock_root_net cfg_clk]
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell [lindex $::delay_cells 0] -net [$net getName] \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name cfg_clk_delay \
    -net_name cfg_clk_delay
}

set added [delay_chain cfg_gaps cfg_delay]
utl::info FLW 916 [format "cfg_clk: %d buffers added, mean arrival %.1f ps before core_clk's at SS and %.1f ps at FF." \
  $added {*}[cfg_gaps]]

# TILE CLOCK PINS
# The tree builder gives a tile's clock pin the clock early by the tile's latest register (the
# view's max_clock_tree_path, 264 ps at SS), but the tile registers every port on its free-running
# branch, and its port budgets count from the mean arrival at its registers. With the pins as
# built, the tiles' port registers were clocked about 100 ps before the top's at SS and 55 ps at
# FF, which cost 4,977 hold buffers on their outputs into the crossbar (top_route_16). A chain
# before each tile's pin delays it until the mean arrival at the tile's registers meets the mean
# at the top's own, late at SS and early at FF, where setup and hold bind. The tile's own means
# come with its views (TILE_CLOCK_FILES).
set tile_arrival [dict create]
foreach file $::env(TILE_CLOCK_FILES) {
  set channel [open $file]
  lassign [read $channel] corner clock early late
  close $channel
  if {$clock ne "core_clk" || ![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 918 "$file gives no mean arrival of core_clk."
  }
  dict set tile_arrival $corner [list $early $late]
}
if {![dict exists $tile_arrival slow] || ![dict exists $tile_arrival fast]} {
  utl::error FLW 926 "TILE_CLOCK_FILES gives no slow and fast means."
}
set ::tile_late [lindex [dict get $tile_arrival slow] 1]
set ::tile_early [lindex [dict get $tile_arrival fast] 0]

# With both corners loaded, a pin's latest arrival is the slow one and its earliest the fast one.
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![regexp {^(upb_tile|fakeram)} [get_property [get_property $pin instance] ref_name]]} { lappend registers $pin }
}
set ::top_late [expr {[tcl::mathop::+ {*}[lmap pin $registers { get_property $pin arrival_max_rise }]] / [llength $registers]}]
set ::top_early [expr {[tcl::mathop::+ {*}[lmap pin $registers { get_property $pin arrival_min_rise }]] / [llength $registers]}]

proc tile_gaps {pin} {
  list [expr {$::top_late - [get_property $pin arrival_max_rise] - $::tile_late}] \
    [expr {$::top_early - [get_property $pin arrival_min_rise] - $::tile_early}]
}

proc tile_delay {pin box} {
  insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $pin \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]] \
    -buffer_name tile_clock_delay -net_name tile_clock_delay
}

set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "upb_tile" ? $inst : [continue]} }]
if {![llength $tiles]} { utl::error FLW 919 "The top holds no upb_tile." }
set added 0
set gaps {}
foreach inst $tiles {
  set pin [get_pins [$inst getName]/core_clk]
  incr added [delay_chain [list tile_gaps $pin] [list tile_delay $pin [[$inst findITerm core_clk] getBBox]]]
  lappend gaps [join [lmap gap [tile_gaps $pin] { format %.0f $gap }] /]
}
utl::info FLW 920 "Tile clock pins: $added buffers added; the tiles' registers come before the top's by [join $gaps {, }] ps at SS/FF."

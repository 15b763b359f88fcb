# Chains are stitched by location after global placement. SCAN_CHAINS lists clock:chain pairs,
# and the scan flops of each clock are shared among its chains in vertical slices. A chain runs
# away from the scan pins' edge (SCAN_PIN_EDGE) through the west half of its slice and back
# through the east half, in bands that turn at each end, so that both its ends lie near the pins.
# The flops of a region named in SCAN_GROUPS form one run of their own within their chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(5.4 * $dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The port that a clock pin is fed from, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# The net that starts a chain: the port's own net, or the one behind its input buffer.
proc chain_start {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The last flop drives the scan output in place of its tie cell, or of the tie behind its output buffer.
proc chain_end {block port net} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # A tied output has no port buffer, so the last flop gets one here, of the cell that the other
    # outputs have. Without it the port hangs on the flop's functional net.
    set old $port_net
    $bterm disconnect
    set master NULL
    foreach other [$block getBTerms] {
      if {[$other getIoType] ne "OUTPUT" || [$other getNet] eq "NULL"} continue
      set source [driver_of [$other getNet]]
      if {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        set master [[$source getInst] getMaster]
        break
      }
    }
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation {*}[[[driver_of $net] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_port]
    [$buffer findITerm Y] connect $output
    $bterm connect $output
  }
  if {$old eq "NULL"} return
  set tie [driver_of $old]
  if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$old getITerms]] == 1 \
      && ![llength [$old getBTerms]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $old
  }
}

# Entries {inst x y}, in bands walked down (north to south) or up.
proc walk {entries band direction} {
  set keyed [lmap entry $entries {
    lassign $entry inst x y
    set row [expr {$direction eq "down" ? -$y / $band : $y / $band}]
    list $inst [expr {$row % 2 ? -$x : $x}] $row
  }]
  lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] { lindex $entry 0 }
}

# Entries {inst x y}, out through the west half and back through the east half.
proc u_walk {entries band out back} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  concat [walk [lrange $entries 0 [expr {$half - 1}]] $band $out] [walk [lrange $entries $half end] $band $back]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# A fenced group joins the chain as one run, inserted where it lengthens the chain least. Its run
# starts and ends on the same edge of the fence, so that the group's flops hand the chain on to a
# neighbour at the fence's edge and their output nets stay inside it.
proc splice {chain run} {
  if {![llength $run]} { return $chain }
  if {![llength $chain]} { return $run }
  set first [lindex $run 0]
  set last [lindex $run end]
  set best 0
  set best_cost [distance $last [lindex $chain 0]]
  for {set i 1} {$i <= [llength $chain]} {incr i} {
    set before [lindex $chain [expr {$i - 1}]]
    if {$i == [llength $chain]} {
      set cost [distance $before $first]
    } else {
      set after [lindex $chain $i]
      set cost [expr {[distance $before $first] + [distance $last $after] - [distance $before $after]}]
    }
    if {$cost < $best_cost} {
      set best $i
      set best_cost $cost
    }
  }
  linsert $chain $best {*}$run
}

lassign [expr {$::env(SCAN_PIN_EDGE) eq "south" ? {up down} : {down up}}] out back
# Fence regions whose flops are stitched as one run (SCAN_GROUPS, optional).
set groups [expr {[info exists ::env(SCAN_GROUPS)] ? $::env(SCAN_GROUPS) : {}}]

# FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_source [$inst findITerm CLK]] $inst
}
set chains [dict create]
foreach pair $::env(SCAN_CHAINS) {
  lassign [split $pair :] clock chain
  dict lappend chains $clock $chain
}
foreach clock [dict keys $flops] {
  if {![dict exists $chains $clock]} {
    utl::error FLW 905 "[llength [dict get $flops $clock]] scan flops on clock '$clock' have no chain."
  }
}

# ORDER AND STITCH
foreach {clock indexes} $chains {
  set members [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
  set placed [lmap inst $members {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]
  set placed [lsort -integer -index 1 $placed]
  set slices [llength $indexes]
  set per_slice [expr {int(ceil([llength $placed] / double($slices)))}]
  foreach chain $indexes {
    set slice [lrange $placed 0 [expr {$per_slice - 1}]]
    set placed [lrange $placed $per_slice end]
    set grouped {}
    set rest {}
    foreach entry $slice {
      set region [[lindex $entry 0] getRegion]
      if {$region ne "NULL" && [lsearch -exact $groups [$region getName]] >= 0} {
        lappend grouped $entry
      } else {
        lappend rest $entry
      }
    }
    set ordered [splice [u_walk $rest $band $out $back] [u_walk $grouped $band $out $back]]

    set previous [chain_start $block scan_in\[$chain\]]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
      }
    }
    chain_end $block scan_out\[$chain\] $previous
    utl::info FLW 906 "Scan chain $chain on $clock: [llength $ordered] flops."
  }
}

# The chain ends' buffers need their supplies.
global_connect

# Chains are stitched by location after global placement, before the tree exists, and in
# top_route_16 5,731 of the top's 15,040 hops ran from one clock leaf to another, where every hop
# that missed hold without its buffers lay. Once the tree stands, each chain of the top's own
# flops is stitched again leaf by leaf: the leaves in the order in which the chain passed them
# (by the middle of their places in it), and the flops of a leaf in the chain's own order.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The net that starts a chain: the port's own net, or the one behind its input buffer.
proc chain_head {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The flop whose SI a net reaches, also through the buffers that placement put on long nets.
# Those buffers are noted, since the new order may leave them without a load.
proc next_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  if {$depth >= 16} { return NULL }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set flop [next_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {$flop ne "NULL"} {
      lappend ::scan_buffers $inst
      return $flop
    }
  }
  return NULL
}

proc hop_length {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc chain_figures {flops} {
  set length 0
  set crossings 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set a [lindex $flops [expr {$i - 1}]]
    set b [lindex $flops $i]
    set length [expr {$length + [hop_length $a $b]}]
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} { incr crossings }
  }
  list $length $crossings
}

set dbu [$block getDbUnitsPerMicron]
set ::scan_buffers {}
foreach pair $::env(SCAN_CHAINS) {
  set chain [lindex [split $pair :] 1]

  # CHAIN AS STITCHED
  set head [chain_head $block scan_in\[$chain\]]
  set flops {}
  set net $head
  while {[set flop [next_flop $net]] ne "NULL"} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} { utl::error FLW 921 "Scan chain $chain does not end." }
  }
  if {![llength $flops]} { utl::error FLW 922 "Scan chain $chain holds no flop of the top." }
  set tail [driver_of [[$block findBTerm scan_out\[$chain\]] getNet]]
  if {$tail eq "NULL" || ![string match BUF* [[[$tail getInst] getMaster] getName]] \
      || [[[$tail getInst] findITerm A] getNet] ne $net} {
    utl::error FLW 923 "Scan chain $chain does not end in the buffer of scan_out\[$chain\]."
  }
  lassign [chain_figures $flops] length_before crossings_before

  # LEAVES
  set members [dict create]
  set index 0
  foreach flop $flops {
    dict lappend members [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set leaves {}
  dict for {leaf entries} $members {
    lappend leaves [list [lindex [lindex $entries [expr {[llength $entries] / 2}]] 0] $entries]
  }
  set ordered {}
  foreach leaf [lsort -integer -index 0 $leaves] {
    foreach entry [lindex $leaf 1] { lappend ordered [lindex $entry 1] }
  }

  # STITCH
  # A hop that stays keeps its wire and any buffers on it.
  set before [dict create]
  set previous ""
  foreach flop $flops {
    dict set before $flop $previous
    set previous $flop
  }
  set previous ""
  foreach flop $ordered {
    if {[dict get $before $flop] ne $previous} {
      set net [expr {$previous eq "" ? $head : [[$previous findITerm QN] getNet]}]
      [$flop findITerm SI] connect $net
    }
    set previous $flop
  }
  if {$previous ne [lindex $flops end]} {
    set input [[$tail getInst] findITerm A]
    $input disconnect
    $input connect [[$previous findITerm QN] getNet]
  }

  # Buffers of old hops that now drive nothing go, from the last one back.
  set removed 0
  foreach inst [lreverse $::scan_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  set ::scan_buffers {}

  lassign [chain_figures $ordered] length_after crossings_after
  utl::info FLW 924 [format "Scan chain %s: %d flops on %d leaves, %d hops between leaves (%d before), %.0f um of hops (%.0f before), %d buffers of old hops removed." \
    $chain [llength $ordered] [dict size $members] $crossings_after $crossings_before [expr {$length_after / double($dbu)}] \
    [expr {$length_before / double($dbu)}] $removed]
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers that they talk to. Their clock pins are taken off before the tree is built and hung
# afterwards on the ungated register tree where it passes nearest.
set block [ord::get_db_block]

proc sram_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} { lappend pins [$inst findITerm clk] }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock port that a net comes from through buffers and inverters alone, or nothing if a gate
# stands between them.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# A macro pin's place is the middle of its shapes, since getAvgXY finds no access point on an
# unrouted macro pin and would give the macro's origin.
proc pin_place {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

if {$sram_clocks eq "detach"} {
  set ::sram_clock_ports {}
  foreach iterm [sram_clock_pins $block] {
    set port [clock_port [$iterm getNet]]
    if {$port eq ""} { utl::error FLW 910 "[[$iterm getInst] getName] is not clocked from a port through buffers." }
    dict set ::sram_clock_ports [[$iterm getInst] getName] $port
    $iterm disconnect
  }
  utl::info FLW 911 "[dict size $::sram_clock_ports] SRAM clock pins taken off their clock nets."
} else {
  # UNGATED TREE
  # Every net that a clock port reaches through buffers and inverters alone and that clocks
  # registers itself, with its pins' places. A trunk that only passes by is no candidate: with the
  # tree built on the extraction rules' estimates, node store macro 2 hung on a net of the tree's
  # second level and was clocked about 300 ps before its registers at SS (top_hold_4).
  set nets {}
  foreach port [lsort -unique [dict values $::sram_clock_ports]] {
    set queue [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set places {}
      set leaf 0
      foreach pin [$net getITerms] {
        lappend places [pin_place $pin]
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend queue $out }
        } elseif {[$pin isInputSignal] && [regexp {^(SDF|DFF)} $master]} {
          set leaf 1
        }
      }
      if {$leaf} { dict set nets [$net getName] [list $net $port $places] }
    }
  }


  foreach iterm [sram_clock_pins $block] {
    set name [[$iterm getInst] getName]
    if {![dict exists $::sram_clock_ports $name]} { utl::error FLW 912 "No clock port was recorded for $name." }
    set want [dict get $::sram_clock_ports $name]
    lassign [pin_place $iterm] x y
    set best ""
    foreach {name_of_net entry} $nets {
      lassign $entry net port places
      if {$port ne $want} continue
      foreach place $places {
        lassign $place lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} { utl::error FLW 913 "No ungated net of $want was found for $name." }

    # The macro takes the place of a leaf buffer: a buffer of its own beside the pin hangs on the
    # net that feeds the nearest leaf's driver. Hung on a leaf itself, a macro's pin and wire
    # slowed the leaf's registers to 62 ps at the typical corner, and a far macro's own pin saw
    # 130 ps at the end of its wire (top_route_5).
    set driver [driver_of $best]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper ne "NULL" && [clock_port $upper] eq $want} {
        set best $upper
      }
    }
    set index [incr ::sram_clock_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] \
      sram_clock_buffer_$index]
    set local [odb::dbNet_create $block sram_clock_$index]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $local
    $iterm connect $local
    lassign [pin_place $iterm] x y
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 914 [format "%s hangs on %s through %s, %.1f um from the nearest pin of the tree." \
      $name [$best getName] [$buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# The core clock's tree is long, because its registers must wait for the tiles' own trees, and the
# cfg_clk tree, with 190 registers, is short. The two clocks are timed together, so the gap would
# cost hold buffers on every path between them. Buffers after the cfg_clk root delay that tree
# until its mean arrival at the slow corner comes within a buffer of the core clock's.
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

set core [mean_clock_arrival core_clk slow]
set added 0
while {1} {
  set cfg [mean_clock_arrival cfg_clk slow]
  if {$core - $cfg < 20 || $added >= 40} break
  set net [clock_root_net cfg_clk]
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  lassign [[$driver getInst] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]] -buffer_name cfg_clk_delay -net_name cfg_clk_delay
  estimate_parasitics -placement
  incr added
}
utl::info FLW 916 [format "cfg_clk: %d buffers added, mean arrival %.1f ps against core_clk's %.1f ps." $added \
  $cfg $core]

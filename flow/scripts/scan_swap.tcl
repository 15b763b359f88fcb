# Every plain flop takes its scan twin of the same drive and threshold. SDFH has QN only, like
# DFFHQN, so the logic around it stays as it is. The twin has more pins than the plain flop, so
# each flop is made again under its own name rather than swapped in place.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set keep_plain [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
set plain 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  if {[llength [lmap pattern $keep_plain { if {[string match $pattern $plain_name]} { set pattern } else continue }]]} {
    incr plain
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 902 "Scan swap: $swapped flops swapped, $plain left plain."

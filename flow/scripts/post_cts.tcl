# Port budgets count from the registers' mean clock arrival, so the constraints are read again
# once the tree stands, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(UPB_FLOW_SDC)

# PORT BUFFERS
# Sign-off wants a buffer between every port and its logic, and the repairs after global routing
# removed one, so the port buffers are kept as they are from here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
    }
  }
}
utl::info FLW 915 "$kept port buffers kept."

repair_timing_helper
detailed_placement
check_placement -verbose

source [file dirname [info script]]/eco_libraries.tcl

# SLACK BETWEEN THE TWO CLOCKS
# Worst setup and hold of the paths from each clock to the other, in one corner, with the
# clocks' ports ideal and in phase.
set corner $::env(CROSSING_CORNER)
eco_need_files [list $::env(CROSSING_ODB) $::env(CROSSING_SPEF) $::env(CROSSING_SDC) {*}$::env(CROSSING_MACRO_LIBS)]
eco_read_libraries $corner $::env(CROSSING_MACRO_LIBS)
eco_load $::env(CROSSING_ODB) $::env(CROSSING_SPEF) $::env(CROSSING_SDC)

foreach {launch capture} {cfg_clk core_clk core_clk cfg_clk} {
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { eco_fail "no $side path from $launch to $capture" }
    lappend slacks [get_property $path slack]
    report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side -format full_clock_expanded
  }
  puts [format "CROSSING %s %s %s setup %.2f hold %.2f" $corner $launch $capture {*}$slacks]
}

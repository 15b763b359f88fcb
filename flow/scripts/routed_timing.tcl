source [file dirname [info script]]/eco_libraries.tcl

# ROUTED SLACK OF ONE LEVEL
# The routed database on the flow's own extraction, against the level's own constraints of one
# mode, in one corner.
set corner $::env(ROUTED_CORNER)
set mode $::env(ROUTED_MODE)
eco_need_files [list $::env(ROUTED_ODB) $::env(ROUTED_SPEF) $::env(ROUTED_SDC) {*}$::env(ROUTED_MACRO_LIBS)]
eco_read_libraries $corner $::env(ROUTED_MACRO_LIBS)
eco_load $::env(ROUTED_ODB) $::env(ROUTED_SPEF) $::env(ROUTED_SDC)

puts [format "ROUTED TIMING %s %s %s setup %.2f hold %.2f" $::env(ROUTED_LEVEL) $mode $corner \
  [eco_worst max] [eco_worst min]]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

source [file dirname [info script]]/eco_libraries.tcl

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
eco_need_files [list $::env(ECO_ODB) {*}$::env(ECO_SPEF) $::env(ECO_SDC) {*}$::env(ECO_MACRO_LIBS)]
eco_read_libraries $corner $::env(ECO_MACRO_LIBS)
eco_load $::env(ECO_ODB) $::env(ECO_SPEF) $::env(ECO_SDC)

with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set over [llength [lsearch -all [split $electrical "\n"] *VIOLATED*]]
lassign [eco_leakage_by_vt] leakage count
set total [expr {([dict get $leakage R] + [dict get $leakage L] + [dict get $leakage SL]) * 1e6}]
puts [format "ECO TIMING %s %s setup %.2f hold %.2f electrical %d leakage_uw %.3f SL %d L %d R %d" $mode $corner \
  [eco_worst max] [eco_worst min] $over $total [dict get $count SL] [dict get $count L] [dict get $count R]]
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -format end -group_path_count 5

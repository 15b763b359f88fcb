source [file dirname [info script]]/eco_libraries.tcl

# LEAKAGE BY THRESHOLD
# The level's own standard cells, without its macros and blocks, whose leakage is not the layout's.
set corner $::env(LEAKAGE_CORNER)
eco_need_files [list $::env(LEAKAGE_ODB) $::env(LEAKAGE_SPEF) $::env(LEAKAGE_SDC) {*}$::env(LEAKAGE_MACRO_LIBS)]
eco_read_libraries $corner $::env(LEAKAGE_MACRO_LIBS)
eco_load $::env(LEAKAGE_ODB) $::env(LEAKAGE_SPEF) $::env(LEAKAGE_SDC)

lassign [eco_leakage_by_vt] leakage count
set total 0.0
foreach vt {SL L R} {
  set value [expr {[dict get $leakage $vt] * 1e6}]
  set total [expr {$total + $value}]
  puts [format "LEAKAGE %s cells %d uw %.4f" $vt [dict get $count $vt] $value]
}
if {[dict get $count R] + [dict get $count L] + [dict get $count SL] == 0} { eco_fail "no standard cell has a view" }
puts [format "LEAKAGE total uw %.4f" $total]

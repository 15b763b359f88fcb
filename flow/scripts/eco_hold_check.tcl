source [file dirname [info script]]/eco_libraries.tcl

# HOLD AFTER ROUTING
# The routed result of the removals, on the flow's own extraction of it, in one mode and corner.
# Every net on a hold path under the margin is listed, so that the buffers that joined it can be
# put back.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set margin $::env(RECOVERY_HOLD_MARGIN)
eco_need_files [list $::env(ECO_ODB) {*}$::env(ECO_SPEF) $::env(ECO_SDC) {*}$::env(ECO_MACRO_LIBS)]
eco_read_libraries $corner $::env(ECO_MACRO_LIBS)
eco_load $::env(ECO_ODB) $::env(ECO_SPEF) $::env(ECO_SDC)

set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
if {$mode eq "shift"} {
  lappend paths {*}[find_timing_paths -from [get_ports axil_*] -path_delay min \
    -slack_max $::env(RECOVERY_PORT_HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1]
}
set nets [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne ""} { dict set nets [get_full_name $net] 1 }
  }
}
set channel [open $::env(ECO_OUT) w]
foreach net [lsort [dict keys $nets]] { puts $channel $net }
close $channel
puts [format "ECO CHECK %s %s: worst hold %.2f ps, %d paths under the margin, %d nets on them" $mode $corner \
  [eco_worst min] [llength $paths] [dict size $nets]]

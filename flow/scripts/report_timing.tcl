# Setup at the slow corner from a saved stage, with placement parasitics or after the tree with
# propagated clocks. Failing endpoints are counted by the module that captures them.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach kind {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_211120.lib.gz }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach file [split [expr {[info exists ::env(REPORT_LIBS)] ? $::env(REPORT_LIBS) : ""}]] {
  if {$file ne ""} { read_liberty $file }
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
if {[regexp {^[4-6]_} [file tail $::env(REPORT_ODB)]]} { set_propagated_clock [all_clocks] }

report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format end -group_path_count 5

# FAILING ENDPOINTS BY MODULE
set counts [dict create]
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= 0} continue
  if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set name [string map {\\ {}} [get_full_name $pin]]
  set module [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  dict incr counts $module
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack ne "INF" && $slack < 0} { dict incr counts "(outputs)" }
}
puts "Failing endpoints by module:"
dict for {module count} $counts { puts [format "  %-20s %6d" $module $count] }

lassign $argv level out threads tile_lib
set root [file normalize [file join [file dirname [info script]] ..]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count $threads

# LIBRARIES
# The first file sets the time unit.
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach kind {AO OA SIMPLE} { lappend libs $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_211120.lib.gz }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$level eq "upb_top"} {
  lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
  if {$tile_lib ne ""} { lappend libs $tile_lib }
}
read_liberty {*}$libs

# CELL CHOICE
# DFFHQx4 has no scan twin, and the flops are swapped for scan flops after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set_tie_cells -per_port
set_design_rules -same_polarity -keep_tap_names

# REGISTERS
# Sign-off follows registers by name, so none is dropped or joined.
set_register_policy keep
set_keep_registers

# SOURCES
set sources [list $root/rtl/upb_pkg.sv]
foreach file [lsort [glob $root/rtl/*.sv]] {
  if {[file tail $file] ne "upb_pkg.sv"} { lappend sources $file }
}
if {$level eq "upb_top"} {
  read_rtl -top upb_top -blackbox upb_tile -ignore_assertions {*}$sources
} else {
  read_rtl -top $level -ignore_assertions {*}$sources
}

# HIERARCHY
# Cells keep their module's path in their names, which the fences of the floorplan select by.
set_keep_hierarchy -all -across
set_flatten_separator /

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $root/constraints/$level.func.sdc

# TIMING AIM
# Synthesis aims at 90% of the period, which placement and the repairs then spend. SLVT is
# cheaper here than by default, and the share check below holds it to its limit.
set_layout_estimate -figures {aim 0.9 leak_price 0.02}

# The stages guide eqcheck and leave the netlist as it is.
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$level.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# THRESHOLD SHARE
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set report [open $out/vt.txt w]
puts $report [format "cells %d rvt %d lvt %d slvt %d slvt_pct %.1f" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
close $report
if {$share > 35.0} {
  puts stderr [format "SLVT share %.1f%% is over the 35%% limit" $share]
  exit 1
}

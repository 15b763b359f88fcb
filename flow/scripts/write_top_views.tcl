# One corner a session, as for the tile's views: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses in the chip.
set corner $::env(VIEWS_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]

foreach vt {RVT LVT SLVT} {
  foreach kind {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_211120.lib.gz }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach lib $::env(VIEWS_MACRO_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)

# TIMING MODEL
# Without the input driver, which the chip's own cells stand for: with it, the clock port's
# driver went into every arc of the tile's views.
set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name upb_top_$corner $::env(VIEWS_DIR)/upb_top_$corner.raw.lib

# ABSTRACT
# The raw abstract keeps the real shapes within half a micron of the edge, against which the
# final abstract's openings at the pins are checked. The supply straps on M8 and M9 and the
# keep-out come from the database, since the raw abstract gives the supply pins only where they
# meet the edge.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 0.5 $::env(VIEWS_DIR)/upb_top.raw.lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set shapes [open $::env(VIEWS_DIR)/upb_top.shapes w]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        puts $shapes [format "%s %s %.3f %.3f %.3f %.3f" $name $layer [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }

  # The keep-out is the only obstruction on M9.
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M9"} continue
    puts $shapes [format "KEEPOUT - %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $shapes
}

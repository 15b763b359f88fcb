# One corner a session: with both loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the top.
set corner $::env(VIEWS_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF typical TT} $corner]

foreach vt {RVT LVT SLVT} {
  foreach kind {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_211120.lib.gz }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_db $::env(VIEWS_ODB)

# The views go without the input driver, which the top's own cells stand for.
set ::abstract_views 1
set built [regexp {^[4-6]_} [file tail $::env(VIEWS_ODB)]]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name upb_tile_$corner $::env(VIEWS_DIR)/upb_tile_$corner.lib

# CLOCK ARRIVAL
# The mean early and late arrival at the tile's registers, which the top's tree balances against
# its own. The views' clock tree paths give only the earliest and the latest register.
set pins [all_registers -clock_pins]
set early [lmap pin $pins { get_property $pin arrival_min_rise }]
set late [lmap pin $pins { get_property $pin arrival_max_rise }]
set channel [open $::env(VIEWS_DIR)/upb_tile_$corner.clock w]
puts $channel [format "%s core_clk %.2f %.2f" $corner [expr {[tcl::mathop::+ {*}$early] / [llength $pins]}] \
  [expr {[tcl::mathop::+ {*}$late] / [llength $pins]}]]
close $channel
if {$corner eq "slow"} {
  # Closed over the whole die, the layers would also cover the edge pins, which the top's router
  # then cannot reach. The real shapes stay, unbloated, within half a micron of the edge, and the
  # top blocks M1 to M6 over the rest of the tile itself. abstract_pins.py then gives the pins
  # their own metal from among these shapes.
  write_abstract_lef -bloat_factor 0 -edge_detail 0.5 $::env(VIEWS_DIR)/upb_tile.raw.lef
}

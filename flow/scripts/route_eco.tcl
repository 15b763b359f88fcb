# ECO
# Sign-off reads hold at the fast corner on extracted wires, where the estimates of the earlier
# repairs left ports a few picoseconds short. The routed design is repaired on its own extraction,
# and the router takes up the touched nets.
# Sign-off's extraction can read a long wire's slew some 10% above this one's, so where a level
# asks for it the ECO holds slews to a tighter limit than Liberty's.
if {[info exists ::env(ECO_MAX_SLEW)]} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
# A level can add checks that only the routed design's repair takes.
if {[info exists ::env(ECO_SDC)]} {
  read_sdc $::env(ECO_SDC)
}

# Sign-off read setup 5.7 ps below this extraction on the top's port paths, so a level can ask
# for a setup margin.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

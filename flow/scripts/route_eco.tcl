# ECO
# Sign-off reads hold at the fast corner on extracted wires, where the estimates of the earlier
# repairs left ports a few picoseconds short. The routed design is repaired on its own extraction,
# and the router takes up the touched nets.
repair_routed_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

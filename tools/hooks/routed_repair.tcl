# ------------------------------------------------------------------
# routed_repair.tcl      Timing repair on extracted wires
# ------------------------------------------------------------------
# laypnr extracts, repairs and routes again in rounds, and takes back a
# round that made things worse. Antenna repair follows each round.
repair_routed_timing -rounds 3 -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::kit_rc_rules] \
    -route_args [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer]

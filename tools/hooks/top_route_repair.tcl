# Setup and hold are repaired again on the routed and extracted wires.
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

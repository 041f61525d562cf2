# Hold is repaired here on the routed wires, for the first time since the tree
# stage, and setup again with it.
set_extraction_rules_file $platform/rcx_patterns.rules
# The retune on the global routes is undone where their estimate misleads, so
# the tree is evened out once more on the routed and extracted wires.
repair_clock_tree -max_skew $cts_max_skew \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

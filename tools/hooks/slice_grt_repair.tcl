# The tree builder priced the clock nets by placement. Routed round the crowded
# pin channels they can reach the bank read registers late, so the tree is
# evened out again on the global routes.
repair_clock_tree -max_skew $cts_max_skew
estimate_parasitics -global_routing

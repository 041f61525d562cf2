# The tree builder priced the clock nets by placement. On the global routes the
# far ends of the spine came up to 0.33 ns apart, so the tree is evened out
# again on the routes.
repair_clock_tree -max_skew $cts_max_skew -judge_by skew -rounds 4
estimate_parasitics -global_routing

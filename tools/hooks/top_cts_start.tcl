# The tree builder spends skew on timing unless a skew bound is given.
lappend cts_options -max_skew $cts_max_skew
lappend cts_options -max_slew $cts_max_slew

# Hold repair on the sign-off extraction pads only the ends below the margin,
# and moves no placed cell of the routed layout.
lappend hold_options -hold_missed_only -skip_cell_moves -skip_placing_again

source $::env(HANDOFF_SETTINGS)
set_thread_count $threads

# corners of the flow
# The port budgets count from the clock tree's mean arrival, which the
# constraints find by a helper outside the project. Written back from a loaded
# design, they name the reference pin that it chose and stand alone.
define_corners slow fast
foreach corner {slow fast} {
  foreach file $liberty($corner) {
    read_liberty -corner $corner $file
  }
}
read_db $build/final.odb

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)

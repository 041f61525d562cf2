source [file join [file dirname [info script]] load.tcl]
read_stage place
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set cts_options {}
run_hook cts_start

# clock tree
# The slice views carry the slices' own insertion as clock tree paths, which
# the tree builder counts, so each slice clock pin is driven that much ahead of
# the top's registers.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr $cts_ndr {*}$cts_options
report_cts -out_file $build/cts.tree.rpt

# port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $build/cts.arrivals.before.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
run_hook cts_repair

# reset paths of the test modes
# In the test modes the reset pins reach every register through the bypassed
# synchronizers within 8 ns, while the functional mode times the ring domain's
# resets against the 40 ns ring clock and leaves long buffer chains there. The
# capture constraints are read for one more setup repair, then the functional
# ones again. That repair may only size cells up and add buffers, because
# against the 40 ns test clock it would otherwise take out the buffers that the
# functional paths need.
read_sdc $capture_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} -skip_size_down -skip_last_gasp
report_worst_slack -max -digits 3
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
report_clock_arrivals $build/cts.arrivals.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {fanout capacitance slew} \
  -digits 3 > $build/cts.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock -digits 3 > $build/cts.hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
run_hook cts_end

write_db $build/cts.odb
write_def $build/cts.def

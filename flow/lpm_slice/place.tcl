source [file join [file dirname [info script]] load.tcl]
read_stage pdn
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_hook place_start

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan stitch
# The chain outputs are gated by test_mode, so they stay low in mission mode.
set scan_chain_file $build/chains.txt
set scan_mask_port test_mode
source scripts/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

# spare cells
source scripts/spare_cells.tcl

# port buffers
# Inputs under case analysis are passed over by buffer_ports, so test_mode and
# scan_en get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
# The scan outputs are constant under the functional case analysis, so they
# are passed over as well.
foreach bit {0 1} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects [get_ports "scan_out\[$bit\]"]]] \
    -buffer_name scan_out_${bit}_buffer -net_name scan_out_${bit}_buffered
}

# repair and legalize
estimate_parasitics -placement
repair_design
join_channel_groups
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_channel_groups
run_hook place_repair
detailed_placement
optimize_mirroring
check_placement
global_connect

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {fanout capacitance slew} \
  -digits 3 > $build/place.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/place.hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_utilization
run_hook place_end

write_db $build/place.odb
write_def $build/place.def

source [file join [file dirname [info script]] load.tcl]

read_stage pdn
set_routing_layers -signal $signal_layers
run_hook place_start

# first placement
global_placement -timing_driven -density $place_density

# scan chains
set scan_chain_file $build/chains.txt
source scripts/scan_stitch.tcl
global_connect
global_placement -incremental -timing_driven -density $place_density

# port buffers
# Inputs under case analysis are passed over by buffer_ports, so test_mode and
# scan_en get their buffers by name. The scan_en buffer then heads the tree that
# repair_design builds to every scan enable pin.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
run_hook place_end

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {fanout capacitance slew} \
  -digits 3 > $build/place.setup.rpt
report_design_area

write_db $build/place.odb
write_def $build/place.def

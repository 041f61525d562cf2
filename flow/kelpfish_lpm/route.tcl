source [file join [file dirname [info script]] load.tcl]
read_stage grt
set_routing_layers -signal $signal_layers
run_hook route_start

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_drc_iterations -verbose 1

run_hook route_repair

# antennas
# The router cures what it can on its own routes. What it leaves gets diodes and
# a second route of the touched nets.
set antenna_faults [check_antennas -report_file $build/route.antenna.rpt]
if {$antenna_faults > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  global_connect
  detailed_placement
  detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_drc_iterations -verbose 1
  set antenna_faults [check_antennas -report_file $build/route.antenna.rpt]
}
puts "route: $antenna_faults antenna violations left"
run_hook route_end

write_db $build/route.odb

source [file join [file dirname [info script]] load.tcl]
read_stage grt
set_routing_layers -signal $signal_layers
run_hook route_start

# decap cells
# The decaps are placed before the router runs, so that it routes clear of
# their Metal1, and are locked, since they are spacer cells like the fillers.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
set decap_count 0
set decap_capacitance 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $decap_cells $master]} continue
  $inst setPlacementStatus LOCKED
  incr decap_count
  set decap_capacitance [expr {$decap_capacitance + [dict get $decap_cells $master]}]
}
puts [format "decap: %d cells, %.1f pF against %.1f pF" $decap_count $decap_capacitance $decap_target]
check_placement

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

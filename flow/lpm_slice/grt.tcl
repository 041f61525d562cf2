source [file join [file dirname [info script]] load.tcl]
read_stage cts
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_hook grt_start

file delete -force $build/grt.congestion.rpt
global_route -allow_congestion -congestion_report_file $build/grt.congestion.rpt

# channel overflow
# Each congestion marker of the router is checked against the two pin channels,
# counted from SRAM edge to SRAM edge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {$sram_halo * $units}]
set markers 0
set in_channel 0
if {[file exists $build/grt.congestion.rpt]} {
  set report [open $build/grt.congestion.rpt]
  while {[gets $report line] >= 0} {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} continue
    incr markers
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x0 * $units < [$box xMax] && $x1 * $units > [$box xMin] &&
            $y0 * $units < [$box yMax] + $halo && $y1 * $units > [$box yMin] - $halo} {
          incr in_channel
        }
      }
    }
  }
  close $report
}
puts "grt: $markers congestion markers, $in_channel of them in the pin channels"

# repair on global routes
# Hold is left to the tree stage and to the repair on the routed wires. The
# global routes price the clock branches into the pin channels up to 0.4 ns
# late, and the delay cells that this asked for on the SRAM inputs cost the
# address paths up to 0.3 ns of setup once extracted.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
run_hook grt_repair
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental

# antennas
# Diodes go in on the global routes, so that the detailed router has only
# bridges left to make.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {fanout capacitance slew} \
  -digits 3 > $build/grt.setup.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_arrivals $build/grt.arrivals.rpt

report_sram_hold $build/hold
report_utilization
run_hook grt_end

write_db $build/grt.odb
write_def $build/grt.def

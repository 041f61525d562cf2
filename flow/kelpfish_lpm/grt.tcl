source [file join [file dirname [info script]] load.tcl]
read_stage cts
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_hook grt_start

# diodes at the slice edges
# The slice abstract has no antenna values, so a net that crosses a slice edge
# can break the rule inside the slice or at the top's gate that the slice
# drives, and check_antennas does not see it. Each slice input gets a diode in
# the spine next to its pin, and each gate that a slice drives a diode next to
# that gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
proc place_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master "slice_diode_$diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne $::slice_name} continue
  set box [$slice getBBox]
  set north [expr {[$slice getOrient] in {R0 MY}}]
  set halo [expr {round(($slice_halo + 1.0) * $dbu)}]
  set y [expr {$north ? [$box yMin] - $halo - $row_height : [$box yMax] + $halo}]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      place_diode $net [[$iterm getBBox] xMin] $y
      continue
    }
    foreach sink [$net getITerms] {
      if {$sink eq $iterm || ![$sink isInputSignal]} continue
      set gate [$sink getInst]
      if {[[$gate getMaster] isBlock]} continue
      lassign [$gate getLocation] x y_gate
      place_diode $net $x $y_gate
    }
  }
}
puts "grt: $diodes diodes placed at the slice edges"
global_connect
detailed_placement
check_placement

file delete -force $build/grt.congestion.rpt
global_route -allow_congestion -congestion_report_file $build/grt.congestion.rpt

# congestion in the channel and the spine
# Each congestion marker of the router is counted against the centre channel
# between the slices and the spine between the north and south pairs.
set channel_left 0
set channel_right [[$block getDieArea] xMax]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne $::slice_name} continue
  set box [$slice getBBox]
  if {[$slice getOrient] in {R0 MX}} {
    set channel_left [expr {max($channel_left, [$box xMax])}]
  } else {
    set channel_right [expr {min($channel_right, [$box xMin])}]
  }
  if {[$slice getOrient] in {MX R180}} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set markers 0
set in_channel 0
set in_spine 0
if {[file exists $build/grt.congestion.rpt]} {
  set report [open $build/grt.congestion.rpt]
  while {[gets $report line] >= 0} {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} continue
    incr markers
    if {$x0 * $dbu < $channel_right && $x1 * $dbu > $channel_left} {
      incr in_channel
    } elseif {$y0 * $dbu < $spine_top && $y1 * $dbu > $spine_bottom} {
      incr in_spine
    }
  }
  close $report
}
puts "grt: $markers congestion markers, $in_channel of them in the centre channel, $in_spine in the rest of the spine"

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
run_hook grt_repair

# slice clock delay
# The global routes of the long spine branches make the top's registers later
# than the placement estimate that the tree was balanced on, while the short
# branch to each slice pin moves little. Buffers are added one at a time ahead
# of a slice clock pin, a few microns further into the spine than its diodes,
# while its sinks lie ahead of the top's registers by more than the step of the
# settings at the slow corner.
set clock_buffers 0
for {set round 0} {$round < $slice_clock_rounds} {incr round} {
  set centres [clock_centres slow]
  set top_centre [dict get $centres top]
  set added 0
  dict for {name centre} $centres {
    if {$name eq "top" || $top_centre - $centre < $slice_clock_step} continue
    set pin [get_pins $name]
    set iterm [$block findITerm $name]
    set box [$iterm getBBox]
    set inst [$iterm getInst]
    set north [expr {[$inst getOrient] in {R0 MY}}]
    set y [expr {$north ? [[$inst getBBox] yMin] - round(($slice_halo + 8.0) * $dbu) : [[$inst getBBox] yMax] + round(($slice_halo + 4.0) * $dbu)}]
    insert_buffer -buffer_cell $slice_clock_buffer -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slice_clock_delay -net_name slice_clock_delay
    puts [format "grt: slice clock %s %.3f ns ahead of the top, one more buffer" $name [expr {$top_centre - $centre}]]
    incr added
    incr clock_buffers
  }
  if {!$added} break
  estimate_parasitics -global_routing
}
puts "grt: $clock_buffers buffers ahead of the slice clock pins"
detailed_placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold

# scan enable and test mode limits
# Both are held by case analysis in the functional constraints, so timing
# repair strings rebuffers onto their trees without judging their slew, which
# sign-off limits in every mode. Their case analysis is lifted while the
# limits are repaired on the global routes. The slices' result outputs run up
# to 1.5 mm to the east strip, and extraction read one of them 11% above its
# global route (301 fF against the slice pin's 300 fF), so the limits are
# repaired with 20% in hand.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]

# reset port buffers
# Repair can leave a reset port driving logic directly, which sign-off
# rejects, so such a port gets a buffer ahead of all its loads.
foreach port {rst_n ring_rst_n} {
  set net [get_nets -of_objects [get_ports $port]]
  set logic 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr logic
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name $net] -buffer_name ${port}_port_buffer \
      -net_name ${port}_port_buffered
    puts "grt: $port drove $logic logic pins, buffered"
  }
}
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
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock -digits 3 > $build/grt.hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_arrivals $build/grt.arrivals.rpt
report_design_area
run_hook grt_end

write_db $build/grt.odb
write_def $build/grt.def

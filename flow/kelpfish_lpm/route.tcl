source [file join [file dirname [info script]] load.tcl]
read_stage grt
set_routing_layers -signal $signal_layers
run_hook route_start

# decap cells
# The decaps are placed before the router runs, so that it routes clear of
# their Metal1, and are locked, since they are spacer cells like the fillers.
# The drop that guides them is fed from the taps of the edge buses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
set sources $build/route.VDD.sources
set handle [open $sources w]
foreach pin [[$block findBTerm VDD] getBPins] {
  foreach box [$pin getBoxes] {
    puts $handle [format "%.3f, %.3f, %.3f, 1.20" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box getDX] / double($dbu)}]]
  }
}
close $handle
analyze_power_grid -net VDD -corner slow -vsrc $sources
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
set decap_count 0
set decap_capacitance 0.0
foreach inst [$block getInsts] {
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

# hold in the test modes
# In shift and capture the ring domain runs on clk behind the clock mux, whose
# input the tree builder clocks like a register, so the ring registers come
# about 0.15 ns after the mean arrival that the ring inputs count from. The
# repairs before see only the functional constraints, and the estimates price
# the channel wires from the south pins far slower than extraction does, so
# hold of the test modes is measured here on the extracted routes. An end that
# the test modes leave below the margin and below its functional hold gets the
# smallest delay cell that reaches the margin. Only the new cells move.
set test_hold_margin 0.1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
set setup_before [worst_slack -max]
set sdc_dir [file dirname $::env(TOP_SDC)]

# Only the cells added below may move.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed_cells $inst
  }
}
global_route -start_incremental

# slice clock delay on the extracted routes
# The global routes priced the top's clock branches slower than extraction
# does, so after routing the slices' registers still lie ahead of the top's,
# and flat over both levels the earliest slice register sets the skew. A slice
# gets another buffer ahead of its clock pin while its earliest register is
# ahead of the top's earliest by more than the tolerance, and none once its
# latest would pass the top's latest. Late arrivals at the slow corner are
# counted, as the flat clock check counts them.
set inner_lates {}
set handle [open $slice_arrivals]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line sink_corner sink early late
  if {$sink_corner eq "slow"} {
    lappend inner_lates $late
  }
}
close $handle
set inner_first [tcl::mathfunc::min {*}$inner_lates]
set inner_last [tcl::mathfunc::max {*}$inner_lates]
set top_lates {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::slice_name} continue
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend top_lates $late
  }
}
set top_first [tcl::mathfunc::min {*}$top_lates]
set top_last [tcl::mathfunc::max {*}$top_lates]
puts [format "route: top registers at %.3f to %.3f ns, slice registers %.3f to %.3f ns behind their clock pin" \
  $top_first $top_last $inner_first $inner_last]
set clock_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::slice_name"] -filter "name == clk"] {
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  set inst [$iterm getInst]
  set north [expr {[$inst getOrient] in {R0 MY}}]
  for {set round 0} {$round < $slice_clock_rounds} {incr round} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no arrival of clk at $name"
    }
    set first [expr {$late + $inner_first}]
    set last [expr {$late + $inner_last}]
    puts [format "route: slice clock %s at %.3f ns, its registers at %.3f to %.3f ns" $name $late $first $last]
    if {$top_first - $first < $slice_clock_tolerance || $last + $slice_clock_tolerance > $top_last} break
    set box [$iterm getBBox]
    set y [expr {$north ? [[$inst getBBox] yMin] - round(($slice_halo + 8.0) * $dbu) : [[$inst getBBox] yMax] + round(($slice_halo + 4.0) * $dbu)}]
    insert_buffer -buffer_cell $slice_clock_buffer -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slice_clock_delay -net_name slice_clock_delay
    incr clock_buffers
  }
}
puts "route: $clock_buffers buffers ahead of the slice clock pins on the extracted routes"

# hold at the input ports
set input_hold_cells [repair_input_hold route]
puts "route: $input_hold_cells delay cells for hold at the input ports"

# ends short of the margin
set short [dict create]
foreach mode {shift capture} {
  read_sdc [file join $sdc_dir $mode.sdc]
  set_propagated_clock [all_clocks]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $test_hold_margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![dict exists $short $name]} {
      dict set short $name [list $pin $mode [get_property $path slack]]
    }
  }
  # shift holds the resets by case analysis
  unset_case_analysis [get_ports {rst_n ring_rst_n}]
}

# of those, the ends that the test modes make worse
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set repairs {}
dict for {name entry} $short {
  lassign $entry pin mode slack
  set functional [get_property $pin slack_min]
  if {$functional - $slack < 0.01} continue
  # A cell ahead of a slice pin would leave the slice-edge diode on the other
  # net, so such an end is only reported.
  if {[get_property $pin is_port] == 0 && [get_property [get_cells -of_objects $pin] ref_name] eq $::slice_name} {
    puts [format "route: %s hold at slice pin %s %.3f ns, left as it is" $mode $name $slack]
    continue
  }
  dict lappend repairs $mode [list $pin $functional]
}

# delay cells
set hold_cells 0
dict for {mode ends} $repairs {
  read_sdc [file join $sdc_dir $mode.sdc]
  set_propagated_clock [all_clocks]
  foreach end $ends {
    lassign $end pin functional
    set before [get_property $pin slack_min]
    set delay_cell ""
    foreach cell $test_hold_cells {
      if {$delay_cell eq ""} {
        set delay_cell [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name test_hold -net_name test_hold]
      } else {
        replace_cell $delay_cell $cell
      }
      if {[get_property $pin slack_min] >= $test_hold_margin} break
    }
    incr hold_cells
    puts [format "route: %s hold at %s %.3f ns (func %.3f ns), %.3f ns behind %s" $mode [get_full_name $pin] \
      $before $functional [get_property $pin slack_min] $cell]
  }
  unset_case_analysis [get_ports {rst_n ring_rst_n}]
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
detailed_placement
foreach inst $fixed_cells {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
if {$hold_cells || $clock_buffers || $input_hold_cells} {
  detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_drc_iterations -verbose 1
}
set setup_after [worst_slack -max]
puts [format "route: %d delay cells for hold in the test modes, functional setup %.3f ns before, %.3f ns after" \
  $hold_cells $setup_before $setup_after]
if {$setup_after < min($setup_before, $setup_margin)} {
  error "route: the delay cells of the test modes cost functional setup"
}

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

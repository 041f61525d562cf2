source [file join [file dirname [info script]] load.tcl]

read_stage pdn
set_routing_layers -signal $signal_layers
run_hook place_start

# clock gates and reset synchronizers at the root
# The clock and the resets come up the centre channel from the south pins. The
# clock gates and the ring clock mux are fixed in one row of the spine at the
# channel mouth, in the west to east order of the domains that they clock, so
# that the trees behind them start together and the enable logic is placed
# around them. The reset synchronizers are fixed in the row above. Their bypass
# gates, which pass the reset pins straight to the whole core in the test
# modes, then stay at the root, where the functional timing, which does not see
# that path, would otherwise leave them anywhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set spine_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::slice_name} continue
  if {[$inst getOrient] in {MX R180}} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  }
}
set root_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom + round($slice_halo * $dbu) || [$box xMin] > $root_x || [$box xMax] < $root_x} continue
  lappend root_rows [list [$box yMin] [$row getOrient]]
}
set root_rows [lsort -integer -index 0 $root_rows]
if {[llength $root_rows] < 2} {
  error "no spine rows above the channel mouth"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spacing [expr {round($clock_gate_spacing * $dbu)}]

proc place_at_root {cells row keep} {
  global root_x site_width spacing dbu
  lassign $row row_y row_orient
  set total [expr {([llength $cells] - 1) * $spacing}]
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set x [expr {$root_x - $total / 2}]
  set x [expr {$x - $x % $site_width}]
  foreach inst $cells {
    $inst setOrient $row_orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch $keep
    puts [format "root: %s at %.2f %.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
    set x [expr {$x + [[$inst getMaster] getWidth] + $spacing}]
    set x [expr {$x + ($site_width - $x % $site_width) % $site_width}]
  }
}

set gates {}
foreach name $clock_gate_order {
  set found [lmap inst [$block getInsts] {
    if {[string first "u_clock_reset.$name." [string map {\\ ""} [$inst getName]]] != 0} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "clock root: [llength $found] cells match $name"
  }
  lappend gates [lindex $found 0]
}
place_at_root $gates [lindex $root_rows 0] 1

set synchronizers {}
foreach name $reset_sync_order {
  foreach stage {first second} {
    set found [lmap inst [$block getInsts] {
      if {[string first "u_clock_reset.$name.$stage" [$inst getName]] != 0} continue
      set inst
    }]
    if {[llength $found] != 1} {
      error "reset root: [llength $found] cells match $name.$stage"
    }
    lappend synchronizers [lindex $found 0]
  }
}
# The tree builder and the scan stitch rewire the flops, so these are fixed but
# not kept from change.
place_at_root $synchronizers [lindex $root_rows 1] 0

# first placement
global_placement -timing_driven -density $place_density

# scan chains
set scan_chain_file $build/chains.txt
source scripts/scan_stitch.tcl
global_connect
global_placement -incremental -timing_driven -density $place_density

# spare cells
source scripts/spare_cells.tcl

# port buffers
# Inputs under case analysis are passed over by buffer_ports, so test_mode and
# scan_en get their buffers by name. The scan_en buffer then heads the tree that
# repair_design builds to every scan enable pin.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# The scan outputs are constant under the functional case analysis, so they
# are passed over as well.
foreach port [get_ports {scan_out[*]}] {
  regexp {\[(\d+)\]} [get_name $port] -> bit
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects $port]] \
    -buffer_name scan_out_${bit}_buffer -net_name scan_out_${bit}_buffered
}

# repair and legalize
# test_mode is held in every mode, so repair passes over the nets that it
# decides, such as the scan output masks and their long wires to the south
# pins, whose slew and load sign-off still limits. Its case analysis is lifted
# while the limits are repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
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

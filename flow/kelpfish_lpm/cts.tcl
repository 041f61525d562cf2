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

# clock pin buffers
# The tree ends each clock pin's net at a root buffer in the spine, a
# millimetre up the channel. A buffer on the clock pin rows at the channel's
# south end takes that wire over, one row a clock pin, so that the pin drives
# only its own few micrometres. Each is fixed and kept from change, since a
# moved one would be legalized onto the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_rows [lsort -integer -index 0 [lmap row [$block getRows] {
  if {![string match clock_pin_row_* [$row getName]]} continue
  list [[$row getBBox] yMin] $row
}]]
if {[llength $pin_rows] < [llength $clock_pin_ports]} {
  error "[llength $pin_rows] clock pin rows for [llength $clock_pin_ports] clock pins"
}
set buffer_master [[ord::get_db] findMaster $clock_pin_buffer]
foreach port $clock_pin_ports {row_entry} [lrange $pin_rows 0 [expr {[llength $clock_pin_ports] - 1}]] {
  set row [lindex $row_entry 1]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$buffer_master getWidth]) / 2}]
  set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - [$buffer_master getWidth]))}]
  set x [expr {$x - ($x - [$row_box xMin]) % $site_width}]
  set buffer [odb::dbInst_create $block $buffer_master ${port}_pin_buffer]
  set buffered [odb::dbNet_create $block ${port}_pin_buffered]
  $buffered setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $buffered setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [$row_box yMin]
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  puts [format "clock pin buffer: %s at %.2f %.2f" [$buffer getName] [expr {$x / double($dbu)}] \
    [expr {[$row_box yMin] / double($dbu)}]]
}

# The channel's blockage is cut away around the buffers alone, since the
# legalizer refuses a fixed cell under a hard blockage, and no other cell may
# be legalized into the rest of the rows.
set buffer_boxes [lmap port $clock_pin_ports {[$block findInst ${port}_pin_buffer] getBBox}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set inside [lmap buffer $buffer_boxes {
    if {[$buffer xMin] >= [$box xMax] || [$buffer xMax] <= [$box xMin] || [$buffer yMin] >= [$box yMax] || [$buffer yMax] <= [$box yMin]} continue
    set buffer
  }]
  if {![llength $inside]} continue
  set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach buffer $inside {
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {[$buffer xMin] >= $x1 || [$buffer xMax] <= $x0 || [$buffer yMin] >= $y1 || [$buffer yMax] <= $y0} {
        lappend cut $piece
        continue
      }
      # below, above, then west and east within the buffer's own height
      if {[$buffer yMin] > $y0} { lappend cut [list $x0 $y0 $x1 [$buffer yMin]] }
      if {[$buffer yMax] < $y1} { lappend cut [list $x0 [$buffer yMax] $x1 $y1] }
      set band_y0 [expr {max($y0, [$buffer yMin])}]
      set band_y1 [expr {min($y1, [$buffer yMax])}]
      if {[$buffer xMin] > $x0} { lappend cut [list $x0 $band_y0 [$buffer xMin] $band_y1] }
      if {[$buffer xMax] < $x1} { lappend cut [list [$buffer xMax] $band_y0 $x1 $band_y1] }
    }
    set pieces $cut
  }
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    odb::dbBlockage_create $block {*}$piece
  }
  puts "clock pin buffers: channel blockage cut into [llength $pieces] pieces"
}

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

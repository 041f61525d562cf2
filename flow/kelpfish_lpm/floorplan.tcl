source [file join [file dirname [info script]] load.tcl]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $slice_lef
read_verilog $build/synth.v
link_design $::top_name
read_sdc $::env(TOP_SDC)
run_hook floorplan_start

# outline from the slice
# Two slices side by side with the channel between them, the end strips west and
# east, and the spine between the north and south pairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::slice_name} continue
  $inst getName
}]]
if {[llength $slices] != 4} {
  error "expected four $::slice_name instances, found [llength $slices]: $slices"
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Rows and sites set the grid, so the spine takes up the rounding of the core
# height and the east strip that of the die width. The east slices sit exactly
# one slice width and channel east of the west ones, which keeps the supply
# straps of all four on one step.
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_bottom [expr {ceil($bus_margin / $row_height) * $row_height}]
set core_height [expr {ceil((2 * $slice_height + $spine_height) / $row_height) * $row_height}]
set core_top [expr {$core_bottom + $core_height}]
set die_height [expr {$core_top + $core_bottom}]
set end_strip_width [expr {($die_width - 2 * $slice_width - $slice_channel) / 2}]
set west_x [expr {round($end_strip_width / $site_width) * $site_width}]
set east_x [expr {$west_x + $slice_width + $slice_channel}]
set die_width [expr {ceil(($east_x + $slice_width + $end_strip_width) / $site_width) * $site_width}]
set south_y $core_bottom
set north_y [expr {$core_top - $slice_height}]
set spine_bottom [expr {$south_y + $slice_height}]
set channel_left [expr {$west_x + $slice_width}]
set channel_right $east_x
puts [format "floorplan: slice %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f, spine %.2f um, channel %.2f um" \
  $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$north_y - $spine_bottom}] [expr {$channel_right - $channel_left}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top] -site $site

# tracks
# Metal1 to Metal5 share the cells' grid in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# slices
# The placements put each slice's pins on the spine and its SRAM column on the
# die's west or east edge.
set placements [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $east_x $north_y MY] \
  2 [list $west_x $south_y MX] \
  3 [list $east_x $south_y R180]]
foreach name $slices {
  if {![regexp {(\d+)} $name -> index] || ![dict exists $placements $index]} {
    error "no place for slice instance $name"
  }
  lassign [dict get $placements $index] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# keep-outs
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo -row_min_width [expr {$slice_channel}]
foreach {bottom top} [list $core_bottom $spine_bottom $north_y $core_top] {
  create_blockage -region [list $channel_left $bottom $channel_right $top]
}

# header pins
# The header link is spread evenly along the west edge, north to south in the
# order of the parser's bus.
set header_pins {}
foreach pattern {hdr_valid hdr_ready hdr_tag[*] hdr_port[*] hdr_data[*]} {
  set ports [get_ports $pattern]
  set names [lmap port $ports { get_name $port }]
  lappend header_pins {*}[lsort -dictionary -decreasing $names]
}
set step [expr {floor(($core_height - 2.0) / [llength $header_pins] / 0.42) * 0.42}]
set y [expr {$core_top - 1.0 - fmod($core_top - 1.0, 0.42)}]
foreach name $header_pins {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] \
    -pin_size {0.8 0.2} -force_to_die_boundary
  set y [expr {$y - $step}]
}

# result pins
# The result link leaves the east edge across the height of the spine.
set result_pins {}
foreach pattern {res_valid res_ready res_tag[*] res_data[*]} {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  lappend result_pins {*}[lsort -dictionary -decreasing $names]
}
set step [expr {floor(($north_y - $spine_bottom - 2.0) / [llength $result_pins] / 0.42) * 0.42}]
set y [expr {$north_y - 1.0 - fmod($north_y - 1.0, 0.42)}]
foreach name $result_pins {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] \
    -pin_size {0.8 0.2} -force_to_die_boundary
  set y [expr {$y - $step}]
}

# south pins
# Clock and reset sit at the centre of the channel mouth, and the ring, test and
# scan pins fan out from them on both vertical layers, so that all of them
# reach the spine up the channel.
set south_pins {clk rst_n ring_clk ring_rst_n test_mode scan_en}
foreach pattern {ring_in_valid ring_in_sof ring_in_data[*] ring_out_valid ring_out_sof ring_out_data[*] scan_in[*] scan_out[*]} {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  lappend south_pins {*}[lsort -dictionary $names]
}
set centre [expr {round($die_width / 2 / 0.48) * 0.48}]
set index 0
foreach name $south_pins {
  set slot [expr {$index / 2}]
  set side [expr {$slot % 2 ? -1 : 1}]
  set x [expr {$centre + $side * (($slot + 1) / 2) * 0.48}]
  set layer [lindex $south_pin_layers [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location [list $x 0] \
    -pin_size {0.2 0.8} -force_to_die_boundary
  incr index
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

run_hook floorplan_end
write_db $build/floorplan.odb

source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $::env(SLICE_NETLIST)
link_design $design
read_sdc $::env(SLICE_SDC)
set_dont_use $dont_use
run_hook floorplan_start

# outline
set core_top [expr {$core_bottom + $row_count * 3.78}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# sram column
# Banks stand in facing pairs from the bottom of the column: bank 0 MX, channel, bank 1 R0,
# then bank 2 MX, channel, bank 3 R0, so each pair has its pins across one channel.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($units)}]
set pair_height [expr {2 * $sram_height + $channel_height}]
set sram_bottom [expr {$die_height - $sram_top_gap - 2 * $pair_height - $pair_gap}]
for {set bank 0} {$bank < 4} {incr bank} {
  set found [get_cells -hierarchical -filter "ref_name == $sram_master" [format $bank_pattern $bank]]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match bank $bank"
  }
  set name [get_full_name $found]
  set pair [expr {$bank / 2}]
  set y [expr {$sram_bottom + $pair * ($pair_height + $pair_gap) + ($bank % 2) * ($sram_height + $channel_height)}]
  set orientation [expr {$bank % 2 ? "R0" : "MX"}]
  place_macro -macro_name $name -location [list $sram_left $y] -orientation $orientation
  set sram($bank) [$block findInst $name]
  $sram($bank) setPlacementStatus FIRM
}

# halos
foreach bank {0 1 2 3} {
  set box [$sram($bank) getBBox]
  set halo [expr {round($sram_halo * $units)}]
  set die [$block getDieArea]
  odb::dbBlockage_create $block [expr {max([$die xMin], [$box xMin] - $halo)}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {min([$die yMax], [$box yMax] + $halo)}]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# rows below the column
# The rows between the column and the south edge are closed on Metal1 to Metal4
# by the SRAM above them, so every wire of a cell placed there leaves by their
# east end. The placer filled them and the global router overflowed there, so a
# soft blockage keeps them for buffers and fill.
set core [$block getCoreArea]
set pocket_right [expr {[[$sram(0) getBBox] xMax] + round($sram_halo * $units)}]
set pocket_top [expr {[[$sram(0) getBBox] yMin] - round($sram_halo * $units)}]
if {$pocket_top > [$core yMin]} {
  set pocket [odb::dbBlockage_create $block [$core xMin] [$core yMin] $pocket_right $pocket_top]
  $pocket setSoft
}

# scan swap
# Flops are swapped before the channel groups are made, because the swap
# replaces each flop by a new instance.
set scan_enable_port scan_en
source scripts/scan_swap.tcl

# pin channels
# Each channel is fenced for the cells of its own two banks, which are the bank
# read registers and the BIST pattern and compare logic. The SRAM inputs are
# driven from the logic region, so that the wire across the channel supplies most
# of their hold time.
set channel_right [expr {[[$sram(0) getBBox] xMax] + round($sram_halo * $units)}]
foreach pair {0 1} {
  set lower [$sram([expr {2 * $pair}]) getBBox]
  set upper [$sram([expr {2 * $pair + 1}]) getBBox]
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region 0 [expr {[$lower yMax] + round($sram_halo * $units)}] \
    $channel_right [expr {[$upper yMin] - round($sram_halo * $units)}]
  set group [odb::dbGroup_create $region channel_$pair]
  set members 0
  foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    foreach cell [get_cells -hierarchical [format $bank_pattern $bank]] {
      set name [get_full_name $cell]
      set inst [$block findInst $name]
      if {[[$inst getMaster] isBlock]} continue
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: channel $pair holds $members cells"
}

# bank read registers
# Each read register is fixed in the two rows next to its own DOUT pin, because
# the SRAM clock-to-output leaves only about 0.6 ns for the wire and the setup.
# Even bits take the nearer row, odd bits the one behind it.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($sram_halo * $units)}]
foreach bank {0 1 2 3} {
  set box [$sram($bank) getBBox]
  if {$bank % 2} {
    set near [lmap row $rows {expr {[lindex $row 0] + $row_height <= [$box yMin] - $halo ? $row : [continue]}}]
    set near [lreverse [lrange $near end-1 end]]
  } else {
    set near [lmap row $rows {expr {[lindex $row 0] >= [$box yMax] + $halo ? $row : [continue]}}]
    set near [lrange $near 0 1]
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    set found [get_cells -hierarchical [format $read_register_pattern $bank $bit]]
    if {[llength $found] != 1} {
      error "floorplan: [llength $found] read registers match bank $bank bit $bit"
    }
    set register [$block findInst [get_full_name $found]]
    set pin [[$sram($bank) findITerm "A_DOUT\[$bit\]"] getBBox]
    set width [[$register getMaster] getWidth]
    set x [expr {(([$pin xMin] + [$pin xMax] - $width) / 2 / $site_width) * $site_width}]
    lassign [lindex $near [expr {$bit % 2}]] y orientation
    $register setOrient $orientation
    $register setLocation $x $y
    $register setPlacementStatus FIRM
  }
}

# pins
# Every pin is on the south edge east of the SRAM column, in groups by function
# from west to east.
set pin_left [expr {$channel_right / double($units) + $pin_margin}]
set pin_right [expr {$die_width - $pin_margin}]
set ordered {}
foreach pattern $pin_order {
  set group {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$name ni $ordered} {
      lappend group $name
    }
  }
  lappend ordered {*}[lsort -dictionary $group]
}
if {[llength $ordered] != [llength [get_ports *]]} {
  error "floorplan: [expr {[llength [get_ports *]] - [llength $ordered]}] ports are in no pin group"
}
set first [expr {ceil($pin_left / $track_pitch_x)}]
set slots [expr {floor($pin_right / $track_pitch_x) - $first}]
set count [llength $ordered]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {($first + round($index * $slots / ($count - 1))) * $track_pitch_x}]
  place_pin -pin_name [lindex $ordered $index] -layer $pin_layer -location [list $x [expr {[lindex $pin_size 1] / 2}]] \
    -pin_size $pin_size
}
puts [format "floorplan: %d pins from x %.2f to %.2f um, %.2f um apart on average" $count \
  [expr {$first * $track_pitch_x}] [expr {($first + $slots) * $track_pitch_x}] [expr {$slots * $track_pitch_x / ($count - 1)}]]

report_utilization
run_hook floorplan_end

write_db $build/floorplan.odb

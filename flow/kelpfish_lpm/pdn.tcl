source [file join [file dirname [info script]] load.tcl]

read_db $build/scan_swap.odb
run_hook pdn_start
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps of the slices
# Each slice's TopMetal1 supply pins are read in die coordinates. Mirrored
# slices count x from the far edge of their outline.
set slice_straps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::slice_name} continue
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
        if {$mirrored} {
          set left [expr {[$box xMax] - [$shape xMax]}]
          set right [expr {[$box xMax] - [$shape xMin]}]
        } else {
          set left [expr {[$box xMin] + [$shape xMin]}]
          set right [expr {[$box xMin] + [$shape xMax]}]
        }
        lappend slice_straps [list $net $left $right]
      }
    }
  }
}
set slice_straps [lsort -unique -integer -index 1 $slice_straps]
if {[llength $slice_straps] < 2} {
  error "pdn: the slices have [llength $slice_straps] TopMetal1 supply straps"
}

# strap step
# The slices' straps alternate VDD and VSS on one step across all four. The top
# continues that step over the end strips and the centre channel, and the spine
# takes the slices' straps themselves, cut to its height.
lassign [lindex $slice_straps 0] first_type first_left first_right
set strap_width [expr {$first_right - $first_left}]
set step [expr {[lindex $slice_straps 1 1] - $first_left}]
set positions {}
foreach strap $slice_straps {
  lassign $strap net left right
  set index [expr {double($left - $first_left) / $step}]
  if {abs($index - round($index)) * $step > 1 || $right - $left != $strap_width} {
    error "pdn: slice strap $strap is off the step of [expr {$step / double($dbu)}] um"
  }
  dict set positions [expr {round($index)}] $net
}
set low [expr {-int(floor(double($first_left) / $step))}]
set first_index [lindex [dict keys $positions] 0]
set first_type [dict get $positions $first_index]
dict for {index net} $positions {
  if {(($index - $first_index) % 2 == 0) != ($net eq $first_type)} {
    error "pdn: slice straps do not alternate VDD and VSS at step $index"
  }
}
set start_type [expr {($low - $first_index) % 2 == 0 ? $first_type : ($first_type eq "VDD" ? "VSS" : "VDD")}]
set start_centre [expr {($first_left + $low * $step + $strap_width / 2.0) / $dbu}]
set strap_width [expr {$strap_width / double($dbu)}]
set step [expr {$step / double($dbu)}]
puts [format "pdn: straps of %.2f um at a step of %.3f um from x %.3f, %d over the slices" \
  $strap_width $step $start_centre [dict size $positions]]

# grid
# The grid generator draws straps along a layer's own direction, so TopMetal2 is
# taken as vertical while the grid is built, and set back afterwards.
set top_metal2 [$tech findLayer TopMetal2]
$top_metal2 setDirection VERTICAL
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $followpin_width -followpins
foreach layer {TopMetal1 TopMetal2} {
  add_pdn_stripe -grid top -layer $layer -width $strap_width -spacing [expr {$step - $strap_width}] \
    -pitch [expr {2 * $step}] -offset $start_centre -starts_with [expr {$start_type eq "VDD" ? "POWER" : "GROUND"}]
}

# end strip straps
# The header and result registers fill the end strips more densely than the
# spine, and cells at the strip edges lie up to 51 um of Metal1 rail from the
# nearest VDD strap. A narrower VDD strap goes between each two straps of the
# step that lie in one end strip, which shortens that way to about 33 um.
set slice_left 1e9
set slice_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::slice_name} continue
  set slice_left [expr {min($slice_left, [[$inst getBBox] xMin] / double($dbu))}]
  set slice_right [expr {max($slice_right, [[$inst getBBox] xMax] / double($dbu))}]
}
set half_width [expr {$strap_width / 2.0}]
foreach {low high} [list 0.0 $slice_left $slice_right $die_width] {
  set centres {}
  for {set centre $start_centre} {$centre + $half_width <= $die_width} {set centre [expr {$centre + $step}]} {
    if {$centre - $half_width >= $low && $centre + $half_width <= $high} {
      lappend centres $centre
    }
  }
  if {[llength $centres] < 2} continue
  set first [expr {([lindex $centres 0] + [lindex $centres 1]) / 2.0}]
  foreach layer {TopMetal1 TopMetal2} {
    add_pdn_stripe -grid top -layer $layer -width $strip_strap_width -pitch $step -offset $first \
      -number_of_straps [expr {[llength $centres] - 1}] -nets VDD
  }
  puts [format "pdn: %d VDD straps of %.2f um between x %.2f and %.2f" [expr {[llength $centres] - 1}] \
    $strip_strap_width $low $high]
}

add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns $stack_columns
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}
define_pdn_grid -macro -name slices -cells $::slice_name -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
pdngen
$top_metal2 setDirection HORIZONTAL

# edge buses
# VDD runs along the die edge and VSS inside it on the north and south edges. A
# VSS strap runs into its bus. A VDD strap stops short of the VSS bus and passes
# under it on TopMetal1, with via arrays at both ends of that bridge.
set top_metal1 [$tech findLayer TopMetal1]
set top_via [$tech findVia TopVia2EWNS]
proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc draw {wire layer x0 y0 x1 y1} {
  odb::dbSBox_create $wire $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1] STRIPE
}
proc draw_vias {wire via x0 y0 x1 y1} {
  set pad 1.9
  set pitch 1.96
  set columns [expr {int(floor(($x1 - $x0 - $pad) / $pitch)) + 1}]
  set rows [expr {int(floor(($y1 - $y0 - $pad) / $pitch)) + 1}]
  set first_x [expr {($x0 + $x1) / 2 - ($columns - 1) * $pitch / 2}]
  set first_y [expr {($y0 + $y1) / 2 - ($rows - 1) * $pitch / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [microns [expr {$first_x + $column * $pitch}]]
      set y [microns [expr {$first_y + $row * $pitch}]]
      odb::dbSBox_create $wire $via [expr {$x - $x % 5}] [expr {$y - $y % 5}] STRIPE
    }
  }
}

# The grid generator ends each TopMetal2 strap at the core edge, where the drop
# analysis did not join it to a separate piece to the bus. Each strap is drawn
# again as one shape from bus to bus.
set straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $top_metal2} continue
      lappend straps [list $net [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}]]
      odb::dbSBox_destroy $shape
    }
  }
}
set straps [lsort -unique $straps]
puts "pdn: [llength $straps] TopMetal2 straps"
set wires {}
foreach net {VDD VSS} {
  dict set wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}

set south_inner [list [expr {$bus_width + $bus_gap}] [expr {2 * $bus_width + $bus_gap}]]
set north_inner [list [expr {$die_height - 2 * $bus_width - $bus_gap}] [expr {$die_height - $bus_width - $bus_gap}]]
set south_stop [expr {2 * $bus_width + 2 * $bus_gap}]
set north_stop [expr {$die_height - 2 * $bus_width - 2 * $bus_gap}]
set ends [dict create \
  south [list [list 0.0 $bus_width] $south_inner [list $south_stop [expr {$south_stop + $bus_landing}]]] \
  north [list [list [expr {$die_height - $bus_width}] $die_height] $north_inner [list [expr {$north_stop - $bus_landing}] $north_stop]]]
dict for {side edge} $ends {
  lassign $edge outer inner landing
  draw [dict get $wires VDD] $top_metal2 0.0 [lindex $outer 0] $die_width [lindex $outer 1]
  draw [dict get $wires VSS] $top_metal2 0.0 [lindex $inner 0] $die_width [lindex $inner 1]
}
foreach strap $straps {
  lassign $strap net left right
  set wire [dict get $wires $net]
  if {$net eq "VSS"} {
    draw $wire $top_metal2 $left [lindex $south_inner 0] $right [lindex $north_inner 1]
    continue
  }
  draw $wire $top_metal2 $left $south_stop $right $north_stop
  dict for {side edge} $ends {
    lassign $edge outer inner landing
    draw $wire $top_metal1 $left [tcl::mathfunc::min {*}$landing {*}$outer] $right [tcl::mathfunc::max {*}$landing {*}$outer]
    draw_vias $wire $top_via $left [lindex $landing 0] $right [lindex $landing 1]
    draw_vias $wire $top_via $left [lindex $outer 0] $right [lindex $outer 1]
  }
}

# clock pin rows
# Two short rows at the south end of the centre channel, under its blockage,
# hold a buffer for each clock pin. The millimetre of channel up to the spine
# has no rows, and the clock pins' wires, driven as the specification drives
# an input, otherwise read over the clock-path slew limit. The rows are made
# once the grid is built, since the grid generator removes rows that a strap
# of each supply does not cross, and only one strap of the step crosses
# these. Their rails are drawn here. The crossing strap gets copies of the via
# stack that the generator made where it crosses a spine rail of its supply,
# and a narrow strap of the other supply runs from its edge bus up beside it.
set south_slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::slice_name || [$inst getOrient] ni {MX R180}} continue
  lappend south_slices [list [[$inst getBBox] xMin] [$inst getBBox]]
}
lassign [lmap entry [lsort -integer -index 0 $south_slices] {lindex $entry 1}] west_box east_box
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pocket_left [expr {[$west_box xMax] + [microns $slice_halo]}]
set pocket_left [expr {$pocket_left + ($site_width - $pocket_left % $site_width) % $site_width}]
set pocket_right [expr {[$east_box xMin] - [microns $slice_halo]}]
set pocket_right [expr {$pocket_right - $pocket_right % $site_width}]
set pocket_bottom [$west_box yMin]
set pocket_top [expr {$pocket_bottom + $clock_pin_rows * $row_height}]
set orients [dict create]
foreach row [$block getRows] {
  dict set orients [[$row getBBox] yMin] [$row getOrient]
}
for {set index 0} {$index < $clock_pin_rows} {incr index} {
  set y [expr {$pocket_bottom + $index * $row_height}]
  odb::dbRow_create $block clock_pin_row_$index $site $pocket_left $y [dict get $orients $y] HORIZONTAL \
    [expr {($pocket_right - $pocket_left) / $site_width}] $site_width
}

# rails, and the supply of each, as the spine and end strip rails have it
set metal1 [$tech findLayer Metal1]
set rail_nets [dict create]
set stacks [dict create]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        dict lappend stacks [list $net $x $y] $shape
      } elseif {[$shape getTechLayer] eq $metal1} {
        dict set rail_nets [expr {([$shape yMin] + [$shape yMax]) / 2}] $net
      }
    }
  }
}
set rails {}
for {set index 0} {$index <= $clock_pin_rows} {incr index} {
  set y [expr {$pocket_bottom + $index * $row_height}]
  set net [dict get $rail_nets $y]
  set half_rail [expr {[microns $followpin_width] / 2}]
  odb::dbSBox_create [dict get $wires $net] $metal1 $pocket_left [expr {$y - $half_rail}] $pocket_right \
    [expr {$y + $half_rail}] FOLLOWPIN
  lappend rails $net $y
}

# The lowest stack of the generator on a strap of the net centred at x, from
# Metal1 to TopMetal1.
proc rail_stack {net x} {
  set found {}
  set lowest {}
  dict for {key shapes} $::stacks {
    lassign $key stack_net stack_x stack_y
    if {$stack_net ne $net || $stack_x != $x} continue
    set layers [lmap shape $shapes {[[$shape getBlockVia] getBottomLayer] getName}]
    if {"Metal1" ni $layers} continue
    if {$lowest eq {} || $stack_y < $lowest} {
      set lowest $stack_y
      set found [lmap shape $shapes {$shape getBlockVia}]
    }
  }
  return $found
}

# the step's strap over the rows
set crossing {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $top_metal1} continue
      if {[$shape xMin] < $pocket_left || [$shape xMax] > $pocket_right || [$shape yMin] > $pocket_bottom} continue
      lappend crossing [list $net [$shape xMin] [$shape xMax]]
    }
  }
}
if {[llength $crossing] != 1} {
  error "pdn: [llength $crossing] straps of the step over the clock pin rows, expected one"
}
lassign [lindex $crossing 0] covered covered_left covered_right
set centre [expr {($covered_left + $covered_right) / 2}]
set vias [rail_stack $covered $centre]
if {![llength $vias]} {
  error "pdn: no via stack on the $covered strap at x [expr {$centre / double($dbu)}]"
}
foreach {net y} $rails {
  if {$net ne $covered} continue
  foreach via $vias {
    odb::dbSBox_create [dict get $wires $net] $via $centre $y STRIPE
  }
}

# narrow strap of the other supply
# It keeps the 1.64 um that TopMetal1 needs from the strap of the step, on the
# wider side, and its TopVia1 takes as many cuts as its width holds.
set other [expr {$covered eq "VDD" ? "VSS" : "VDD"}]
set tm1_space [microns 1.64]
set west_room [list $pocket_left [expr {$covered_left - $tm1_space}]]
set east_room [list [expr {$covered_right + $tm1_space}] $pocket_right]
set room [expr {[lindex $west_room 1] - [lindex $west_room 0] >= [lindex $east_room 1] - [lindex $east_room 0] ? $west_room : $east_room}]
lassign $room strap_left strap_right
set narrow_width [expr {($strap_right - $strap_left) - ($strap_right - $strap_left) % 10}]
set strap_left [expr {$strap_left + ($strap_right - $strap_left - $narrow_width) / 2}]
set strap_left [expr {$strap_left - $strap_left % 5}]
set strap_right [expr {$strap_left + $narrow_width}]
set narrow_centre [expr {($strap_left + $strap_right) / 2}]
set other_centre {}
foreach key [dict keys $stacks] {
  lassign $key stack_net stack_x
  if {$stack_net eq $other && [llength [rail_stack $other $stack_x]]} {
    set other_centre $stack_x
    break
  }
}
if {$other_centre eq {}} {
  error "pdn: no $other via stack from Metal1 to TopMetal1"
}
set narrow_vias {}
foreach via [rail_stack $other $other_centre] {
  if {[[$via getTopLayer] getName] ne "TopMetal1"} {
    lappend narrow_vias $via
    continue
  }
  set params [$via getViaParams]
  set cut [$params getXCutSize]
  set cut_space [$params getXCutSpacing]
  set enclosure [$params getYTopEnclosure]
  set columns [expr {($narrow_width - 2 * $enclosure + $cut_space) / ($cut + $cut_space)}]
  if {$columns < 1} {
    error "pdn: the $other strap over the clock pin rows is too narrow for a TopVia1"
  }
  $params setNumCutCols $columns
  $params setXTopEnclosure [expr {($narrow_width - $columns * $cut - ($columns - 1) * $cut_space) / 2}]
  set narrow_via [odb::dbVia_create $block clock_pin_rows_topvia1]
  $narrow_via setViaParams $params
  lappend narrow_vias $narrow_via
}
foreach {net y} $rails {
  if {$net ne $other} continue
  foreach via $narrow_vias {
    odb::dbSBox_create [dict get $wires $net] $via $narrow_centre $y STRIPE
  }
}
set narrow_left [expr {$strap_left / double($dbu)}]
set narrow_right [expr {$strap_right / double($dbu)}]
set other_bus [expr {$other eq "VDD" ? [list 0.0 $bus_width] : $south_inner}]
draw [dict get $wires $other] $top_metal1 $narrow_left [lindex $other_bus 0] $narrow_right \
  [expr {$pocket_top / double($dbu)}]
draw_vias [dict get $wires $other] $top_via $narrow_left [lindex $other_bus 0] $narrow_right [lindex $other_bus 1]
puts [format "pdn: %d clock pin rows from x %.2f to %.2f, %s strap of %.2f um at x %.2f beside the %s strap" \
  $clock_pin_rows [expr {$pocket_left / double($dbu)}] [expr {$pocket_right / double($dbu)}] $other \
  [expr {$narrow_width / double($dbu)}] $narrow_left $covered]

# supply taps
# Five taps a rail on each edge bus are the supply pins, where the chip grid
# feeds the block. The grid generator leaves pins wherever a rail meets the die
# edge, and those are removed first.
set tap_size $bus_width
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  foreach side {south north} {
    if {$net eq "VDD"} {
      set y0 [expr {$side eq "south" ? 0.0 : $die_height - $bus_width}]
    } else {
      set y0 [expr {$side eq "south" ? $bus_width + $bus_gap : $die_height - 2 * $bus_width - $bus_gap}]
    }
    for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
      # on a 10 nm grid, since the deck wants every TopMetal2 pin shape on 5 nm
      set x [expr {round($die_width * (2 * $tap + 1) / (2.0 * $taps_per_edge) * 100) / 100.0}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 [microns [expr {$x - $tap_size / 2}]] [microns $y0] \
        [microns [expr {$x + $tap_size / 2}]] [microns [expr {$y0 + $bus_width}]]
      $pin setPlacementStatus FIRM
      puts [format "pdn: tap %s %s %.2f %.2f" $net $side $x [expr {$y0 + $bus_width / 2}]]
    }
  }
}

# wide TopMetal2 spacing
# Lines wider than 5 um that run side by side for more than 50 um must be at
# least 5 um apart.
set wide {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $top_metal2} continue
      if {min([$shape getDX], [$shape getDY]) <= [microns 5.0]} continue
      lappend wide [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set faults 0
for {set i 0} {$i < [llength $wide]} {incr i} {
  lassign [lindex $wide $i] net_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $wide]} {incr j} {
    lassign [lindex $wide $j] net_b bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0} continue
    set run [expr {$gap_x >= 0 ? min($ay1, $by1) - max($ay0, $by0) : min($ax1, $bx1) - max($ax0, $bx0)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$run > [microns 50.0] && $gap < [microns 5.0]} {
      puts "pdn: TopMetal2 lines [lindex $wide $i] and [lindex $wide $j] are [expr {$gap / double($dbu)}] um apart"
      incr faults
    }
  }
}
if {$faults} {
  error "$faults TopMetal2 spacing faults"
}

run_hook pdn_end
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb

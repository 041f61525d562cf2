# Expects spare_prefix, spare_pitch, spare_tile_registers, spare_mix and
# spare_mouth_mix (master and count a cluster), spare_tie_fanout and
# spare_clock (the domain's clock port). Optional: spare_domain_clusters, a
# list of {name anchor_pattern clock_cell_pattern mix} for clusters on another
# clock, placed at the centre of the anchor's cells and clocked from the output
# of the clock cell, and spare_blockage_keepouts, which keeps tile clusters off
# hard placement blockages as well as off macros. spare_gate_limit is the most
# spare clock gates that the level takes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {![info exists spare_domain_clusters]} {
  set spare_domain_clusters {}
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  return $master
}

proc spare_is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  return [string match {sg13g2_*df*} [$master getName]]
}

# keep-outs
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[info exists spare_blockage_keepouts] && $spare_blockage_keepouts} {
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# channel boxes
set channels {}
set channel_groups {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend channel_groups [lindex [$region getGroups] 0]
  }
}

proc spare_in_channel {x y} {
  foreach box $::channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# registers by tile
# Registers in the pin channels are left to the clusters of their channel.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round($core_height / ($spare_pitch * $dbu)))}]
set tile_width [expr {double($core_width) / $columns}]
set tile_height [expr {double($core_height) / $rows}]
set tiles [dict create]
set register_x 0.0
set register_y 0.0
set register_count 0
foreach inst [$block getInsts] {
  if {![spare_is_register $inst]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[spare_in_channel $x $y]} continue
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
  dict lappend tiles "$column $row" [list $x $y]
  set register_x [expr {$register_x + $x}]
  set register_y [expr {$register_y + $y}]
  incr register_count
}
set register_x [expr {$register_x / $register_count}]
set register_y [expr {$register_y / $register_count}]

# logic clusters
# A tile with registers gets a cluster at the register nearest its centre, so
# that the cluster stands inside the logic and out of every macro.
set clusters {}
dict for {tile points} $tiles {
  if {[llength $points] < $spare_tile_registers} continue
  lassign $tile column row
  set centre_x [expr {[$core xMin] + ($column + 0.5) * $tile_width}]
  set centre_y [expr {[$core yMin] + ($row + 0.5) * $tile_height}]
  set best {}
  set best_distance inf
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance && ![spare_in_keepout $x $y]} {
      set best $point
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  lappend clusters [list [format "t%02d_%02d" $column $row] {*}$best $spare_mix $spare_clock]
}

# pin channel clusters
# Three clusters stand along each channel region: at the mouth, the end nearer
# the logic, in the middle and at the far end.
set channel_index 0
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  set inset [expr {round(20.0 * $dbu)}]
  set west [expr {$x0 + $inset}]
  set east [expr {$x1 - $inset}]
  if {abs($west - $register_x) < abs($east - $register_x)} {
    set places [list mouth $west middle [expr {($west + $east) / 2}] end $east]
  } else {
    set places [list mouth $east middle [expr {($west + $east) / 2}] end $west]
  }
  foreach {place x} $places {
    set mix [expr {$place eq "mouth" ? $spare_mouth_mix : $spare_mix}]
    lappend clusters [list "c${channel_index}_$place" $x $y $mix [list nearest $x $y] [lindex $channel_groups $channel_index]]
  }
  incr channel_index
}

# clusters on other clocks
foreach domain $spare_domain_clusters {
  lassign $domain name anchor clock_cell mix
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set clock_net NULL
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {[string match $clock_cell $inst_name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set clock_net [[$iterm getNet] getName]
        }
      }
    }
    if {![string match $anchor $inst_name] || ![spare_is_register $inst]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0 || $clock_net eq "NULL"} {
    error "spare cells: cluster $name finds $count anchor registers and clock net $clock_net"
  }
  lappend clusters [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $mix [list net $clock_net]]
}

# clock nets
# A channel cluster's flops take the clock branch of the register nearest to
# it, the branch of the bank read registers, so that no branch of the root
# enters the crowded channel.
proc spare_clock_net {clock} {
  set block [ord::get_db_block]
  lassign $clock kind name y
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } elseif {$kind eq "nearest"} {
    set net NULL
    set best inf
    foreach inst [$block getInsts] {
      if {![spare_is_register $inst] || [string match "${::spare_prefix}_*" [$inst getName]]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $name) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance < $best} {
        set best $distance
        set net [$clock_pin getNet]
      }
    }
  } else {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "spare cells: no clock net for $clock"
  }
  return $net
}

# spare clock gates
# The flops of neighbouring clusters share a clock gate whose enable is tied
# low, so that they take no clock until a change moves the enable to its logic.
# The gate is a sink of the tree, so its flops are balanced before any change
# uses them. Channel and domain clusters keep a gate of their own on the clock
# that their flops took before, and the clusters of the logic are drawn into
# the remaining gates by distance.
proc spare_flop_count {mix} {
  set count 0
  foreach {master_name number} $mix {
    if {[string match {*df*} $master_name]} {
      incr count $number
    }
  }
  return $count
}

set fixed_groups {}
set logic_clusters {}
set logic_flops 0
foreach cluster $clusters {
  lassign $cluster name x y mix clock group
  if {[spare_flop_count $mix] == 0} continue
  if {[lindex $clock 0] eq "port"} {
    lappend logic_clusters $cluster
    incr logic_flops [spare_flop_count $mix]
  } elseif {[string match {c*_middle} $name]} {
    lappend fixed_groups [list [regsub {_middle$} $name ""] $x $y $clock $group]
  } elseif {[lindex $clock 0] eq "net"} {
    lappend fixed_groups [list $name $x $y $clock $group]
  }
}
set logic_gates [expr {min($spare_gate_limit - [llength $fixed_groups], max(1, ($logic_flops + 7) / 8))}]
if {$logic_gates < 1 && [llength $logic_clusters]} {
  error "spare cells: $spare_gate_limit gates leave none for the logic clusters"
}

# k-means on the logic clusters, started from clusters spread along x
set sorted [lsort -real -index 1 $logic_clusters]
set centres {}
for {set index 0} {$index < $logic_gates} {incr index} {
  set pick [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $logic_gates)}]]
  lappend centres [list [lindex $pick 1] [lindex $pick 2]]
}
set assignment {}
for {set round 0} {$round < 50} {incr round} {
  set next {}
  foreach cluster $logic_clusters {
    lassign $cluster name x y
    set best 0
    set best_distance inf
    set index 0
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend next $best
  }
  if {$next eq $assignment} break
  set assignment $next
  set sums [lrepeat $logic_gates {0.0 0.0 0}]
  foreach cluster $logic_clusters index $assignment {
    lassign [lindex $sums $index] sum_x sum_y count
    lset sums $index [list [expr {$sum_x + [lindex $cluster 1]}] [expr {$sum_y + [lindex $cluster 2]}] [incr count]]
  }
  set index 0
  foreach sum $sums {
    lassign $sum sum_x sum_y count
    if {$count} {
      lset centres $index [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    incr index
  }
}

# gates, their ties and clocks
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "spare cells: no scan_en net for the spare clock gates"
}
set gate_master [spare_master sg13g2_slgcp_1]
set tie_low_master [spare_master sg13g2_tielo]
set spare_gate_nets [dict create]
set gate_places {}
set index 0
foreach centre $centres {
  set members {}
  foreach cluster $logic_clusters group_index $assignment {
    if {$group_index == $index} {
      lappend members [lindex $cluster 0]
    }
  }
  if {[llength $members]} {
    # the member nearest the centre stands clear of every macro
    set best {}
    set best_distance inf
    foreach cluster $logic_clusters group_index $assignment {
      if {$group_index != $index} continue
      set distance [expr {hypot([lindex $cluster 1] - [lindex $centre 0], [lindex $cluster 2] - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best [lrange $cluster 1 2]
        set best_distance $distance
      }
    }
    lappend gate_places [list $members {*}$best $spare_clock ""]
  }
  incr index
}
foreach fixed $fixed_groups {
  lassign $fixed key x y clock group
  set members {}
  foreach cluster $clusters {
    set name [lindex $cluster 0]
    if {$name eq $key || [string match "${key}_*" $name]} {
      if {[spare_flop_count [lindex $cluster 3]]} {
        lappend members $name
      }
    }
  }
  lappend gate_places [list $members $x $y $clock $group]
}
if {[llength $gate_places] > $spare_gate_limit} {
  error "spare cells: [llength $gate_places] spare clock gates, more than $spare_gate_limit"
}
set gate_index 0
foreach place $gate_places {
  lassign $place members x y clock group
  set gate_name [format "%s_g%02d" $spare_prefix $gate_index]
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set gate [odb::dbInst_create $block $gate_master "${gate_name}_gate"]
  set tie [odb::dbInst_create $block $tie_low_master "${gate_name}_tielo"]
  foreach inst [list $gate $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
      $group addInst $inst
    }
  }
  set tie_net [odb::dbNet_create $block "${gate_name}_tielo_net"]
  [$tie findITerm L_LO] connect $tie_net
  [$gate findITerm GATE] connect $tie_net
  [$gate findITerm SCE] connect $scan_enable_net
  [$gate findITerm CLK] connect [spare_clock_net $clock]
  set gated_net [odb::dbNet_create $block "${gate_name}_clock"]
  [$gate findITerm GCLK] connect $gated_net
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  foreach member $members {
    dict set spare_gate_nets $member $gated_net
  }
  puts "spare cells: ${gate_name}_gate clocks [llength $members] clusters ([join $members { }])"
  incr gate_index
}

# tie cells
# Each tie cell drives at most spare_tie_fanout inputs, within the fanout
# limit of the library.
proc spare_tie {cluster level x y group} {
  global block spare_prefix spare_tie_fanout ties tie_nets
  set key "$cluster $level"
  if {![dict exists $ties $key] || [lindex [dict get $ties $key] 1] >= $spare_tie_fanout} {
    set count [expr {[dict exists $ties $key] ? [lindex [dict get $ties $key] 2] : 0}]
    set name "${spare_prefix}_${cluster}_tie${level}_$count"
    set master [spare_master [expr {$level eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
      $group addInst $inst
    }
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $net
    lappend tie_nets $net
    dict set ties $key [list $net 0 [expr {$count + 1}]]
  }
  lassign [dict get $ties $key] net used count
  dict set ties $key [list $net [expr {$used + 1}] $count]
  return $net
}

# spares
set ties [dict create]
set tie_nets {}
set created [dict create]
foreach cluster $clusters {
  lassign $cluster name x y mix clock group
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  foreach {master_name count} $mix {
    set master [spare_master $master_name]
    set kind [regsub {^sg13g2_} $master_name ""]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${spare_prefix}_${name}_${kind}_$index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # A channel is an exclusive fence, so its spares join its group.
      if {$group ne ""} {
        $group addInst $inst
      }
      set sequential [string match {*df*} $master_name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$sequential && $pin eq "CLK"} {
          $iterm connect [dict get $spare_gate_nets $name]
        } elseif {$sequential && $pin eq "RESET_B"} {
          $iterm connect [spare_tie $name hi $x $y $group]
        } else {
          $iterm connect [spare_tie $name lo $x $y $group]
        }
      }
      # A kept flop would stop the tree builder, so only gates are kept.
      $inst setDoNotTouch [expr {!$sequential}]
      dict incr created $master_name
    }
  }
}
# Tie cells and their nets are kept from change once every spare input is on
# them, since a kept net takes no new pin.
foreach net $tie_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
set total 0
dict for {master_name count} $created {
  puts "spare cells: $count $master_name"
  incr total $count
}
puts "spare cells: $total spares in [llength $clusters] clusters, [llength $tie_nets] tie cells"

# legalize and hold
# The spares are legalized with the placed logic and then fixed, so no later
# stage moves them.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}_*" [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

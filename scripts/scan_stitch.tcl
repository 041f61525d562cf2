# Expects scan_chain_file. Optional: scan_in_ports and scan_out_ports (default
# every bit of scan_in and scan_out), scan_enable_port (scan_en), scan_mask_port
# (a port that gates each chain output, empty for none), scan_sync_first (glob
# patterns of synchronizer first stages, which no chain may end on) and
# scan_band (height of the bands of the serpentine order, um).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc scan_port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
if {![info exists scan_in_ports]} {
  set scan_in_ports [scan_port_names {scan_in\[*\]}]
}
if {![info exists scan_out_ports]} {
  set scan_out_ports [scan_port_names {scan_out\[*\]}]
}
foreach {name default} {scan_enable_port scan_en scan_mask_port "" scan_sync_first {} scan_band 30.0} {
  if {![info exists $name]} {
    set $name $default
  }
}
set chain_count [llength $scan_in_ports]
if {$chain_count == 0 || $chain_count != [llength $scan_out_ports]} {
  error "scan stitch: [llength $scan_in_ports] scan inputs and [llength $scan_out_ports] scan outputs"
}

proc scan_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_place_near {inst anchor} {
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}

proc scan_is_sync_first {name} {
  foreach pattern $::scan_sync_first {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# clock root of a branch
# A branch's net is followed up through the clock gates to its root, the clk
# port or the clock mux's output. Branches of one root are balanced by one tree.
proc scan_clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match {sg13g2_*lgcp_*} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

# scan flops by clock branch
# Before the tree is built, the net on a flop's clock pin is its branch: the
# root, a clock gate's output or the clock mux's output.
set flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  if {[$scan_data getNet] ne "NULL"} {
    error "scan stitch: [$inst getName] is already stitched"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  if {![dict exists $roots [$clock getName]]} {
    dict set roots [$clock getName] [scan_clock_root $clock]
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [$clock getName] $x $y [dict get $roots [$clock getName]]]
}
if {[llength $flops] < $chain_count} {
  error "scan stitch: [llength $flops] scan flops for $chain_count chains"
}

# order
# The root with the most flops comes first, so that the scan inputs reach
# registers of the main tree, and the others follow. Within a root the chain
# takes one branch at a time, each in a serpentine of horizontal bands, and goes
# on to the branch with the nearest end, entering it at that end.
set branches [dict create]
foreach flop $flops {
  dict lappend branches [lindex $flop 1] $flop
}
set band [expr {round($scan_band * $dbu)}]
set root_branches [dict create]
dict for {clock members} $branches {
  set keyed {}
  foreach flop $members {
    lassign $flop inst clock x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set path [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  dict lappend root_branches [lindex $members 0 4] $path
}

proc scan_distance {flop x y} {
  expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}
}

set root_order {}
dict for {root paths} $root_branches {
  lappend root_order [list $root [llength [concat {*}$paths]]]
}
set order {}
foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $root_order]] {
  set root [lindex $entry 0]
  set left [dict get $root_branches $root]
  set x [tcl::mathfunc::min {*}[lmap path $left { lindex $path 0 2 }]]
  set y 0
  while {[llength $left]} {
    set best -1
    set best_distance 0
    set best_reversed 0
    set index 0
    foreach path $left {
      foreach reversed {0 1} end {0 end} {
        set distance [scan_distance [lindex $path $end] $x $y]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
          set best_reversed $reversed
        }
      }
      incr index
    }
    set path [lindex $left $best]
    set left [lreplace $left $best $best]
    if {$best_reversed} {
      set path [lreverse $path]
    }
    lappend order {*}$path
    lassign [lrange [lindex $path end] 2 3] x y
  }
}

# chains
# The order is cut into chains of equal length. A chain that would end on a
# synchronizer's first stage takes its last other flop to the end instead.
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $order $first $last]
  if {[scan_is_sync_first [[lindex $members end 0] getName]]} {
    set moved -1
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![scan_is_sync_first [[lindex $members $index 0] getName]]} {
        set moved $index
        break
      }
    }
    if {$moved < 0} {
      error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    set flop [lindex $members $moved]
    set members [lreplace $members $moved $moved]
    lappend members $flop
  }

  # A synchronizer's first stage may feed no lockup latch, so one that the
  # order puts ahead of another root moves in front of the nearest flop of its
  # own branch.
  set index 0
  while {$index < [llength $members] - 1} {
    lassign [lindex $members $index] inst clock x y root
    if {[scan_is_sync_first [$inst getName]] && [lindex $members [expr {$index + 1}] 4] ne $root} {
      set target -1
      for {set other 0} {$other < [llength $members]} {incr other} {
        lassign [lindex $members $other] candidate candidate_clock
        if {$other != $index && $candidate_clock eq $clock && ![scan_is_sync_first [$candidate getName]]
            && ($target < 0 || abs($other - $index) < abs($target - $index))} {
          set target $other
        }
      }
      if {$target < 0} {
        error "scan stitch: no flop of the branch of [$inst getName] in chain $chain"
      }
      set flop [lindex $members $index]
      set members [lreplace $members $index $index]
      if {$target > $index} {
        incr target -1
      }
      set members [linsert $members $target $flop]
      puts "scan stitch: [$inst getName] moved ahead of [[lindex $members [expr {$target + 1}] 0] getName]"
      continue
    }
    incr index
  }
  lappend chains $members
}

# stitch
# A lockup latch, open while the launching branch's clock is low, sits only
# where a chain passes from one clock root to another, whose trees are built
# apart, so the shift has half a cycle of hold margin against the skew between
# them. Between branches of one root the skew is the tree's own, which the hold
# repair of the shift mode covers.
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set mask_master [[ord::get_db] findMaster sg13g2_and2_1]
set listing [open $scan_chain_file w]
puts $listing "# generated by scripts/scan_stitch.tcl: chain, scan input, scan output, flops, lockup latches"
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_name [lindex $scan_in_ports $chain]
  set out_name [lindex $scan_out_ports $chain]
  set in_term [$block findBTerm $in_name]
  set out_term [$block findBTerm $out_name]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan stitch: no port $in_name or $out_name"
  }
  set source [$in_term getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block $in_name]
    $in_term connect $source
  }
  set lines {}
  set previous ""
  set chain_lockups 0
  foreach flop $members {
    lassign $flop inst clock x y root
    if {$previous ne "" && [lindex $previous 4] ne $root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${chain_lockups}_tie"]
      set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_reset"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[[lindex $previous 0] findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $source
      scan_place_near $latch $inst
      scan_place_near $tie $inst
      lappend lines "  lockup [$latch getName] [lindex $previous 1]"
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $source
    set source [scan_net [$inst findITerm Q]]
    set mark [expr {[scan_is_sync_first [$inst getName]] ? " sync_first" : ""}]
    lappend lines "  flop [$inst getName] $clock$mark"
    set previous $flop
  }

  # chain output
  # The port's tie from the RTL is taken off. With a mask port the output is
  # gated so that it stays low in mission mode.
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    } else {
      $old rename "[string map {[ _ ] {}} $out_name]_unstitched"
    }
  }
  set out_net [odb::dbNet_create $block $out_name]
  $out_term connect $out_net
  if {$scan_mask_port ne ""} {
    set mask [odb::dbInst_create $block $mask_master "scan_mask_$chain"]
    [$mask findITerm A] connect $source
    [$mask findITerm B] connect [[$block findBTerm $scan_mask_port] getNet]
    [$mask findITerm X] connect $out_net
    scan_place_near $mask [lindex $members end 0]
  } else {
    odb::dbNet_destroy $out_net
    $out_term connect $source
  }

  puts $listing "chain $chain $in_name $out_name [llength $members] $chain_lockups"
  foreach line $lines {
    puts $listing $line
  }
  incr lockups $chain_lockups
  lappend lengths [llength $members]
}
close $listing
puts "scan stitch: $chain_count chains of [join $lengths {, }] flops with $lockups lockup latches, listed in $scan_chain_file"

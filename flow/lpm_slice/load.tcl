source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# corners
define_corners slow fast
foreach corner {slow fast} {
  foreach file $liberty($corner) {
    read_liberty -corner $corner $file
  }
}

proc run_hook {stage} {
  set hook [file join $::env(TOOL_HOOKS) slice_$stage.tcl]
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

# Behind the clock tree the port budgets count from the tree's mean arrival, so
# the constraints are read with clock_tree_built set and the clocks propagated.
proc read_stage {name} {
  global build
  read_db [file join $build $name.odb]
  set ::clock_tree_built [expr {$name ni {floorplan pdn place}}]
  read_sdc $::env(SLICE_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

# constraints of one mode, func, shift or capture
proc read_mode {mode} {
  set sdc $::env(SLICE_SDC)
  if {$mode ne "func"} {
    set sdc [file join [file dirname $sdc] $mode.sdc]
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Placeable area of the core, that is the rows less the SRAMs, their halos and the
# hard placement blockages. Utilization is the standard-cell area over this.
proc free_core_area {} {
  set block [ord::get_db_block]
  set tech_units [$block getDbUnitsPerMicron]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [expr {round($::sram_halo * $tech_units)}]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach rect $blocked {
      lassign $rect x0 y0 x1 y1
      if {$y1 > [$box yMin] && $y0 < [$box yMax]} {
        lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
      }
    }
    set free [expr {[$box xMax] - [$box xMin]}]
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x1 <= $reach} continue
      set free [expr {$free - ($x1 - max($x0, $reach))}]
      set reach $x1
    }
    set area [expr {$area + double($free) * ([$box yMax] - [$box yMin])}]
  }
  return [expr {$area / ($tech_units * $tech_units)}]
}

# Cells added by repair join no group, so a buffer or tie cell that repair puts
# inside a pin channel would be legalized out of it. Before legalization every
# cell outside the groups that stands in a channel joins the group of that channel.
proc join_channel_groups {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "channels: $joined cells joined the channel groups"
  return $joined
}

proc report_utilization {} {
  set block [ord::get_db_block]
  set tech_units [$block getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set cell_area [expr {$cell_area / ($tech_units * $tech_units)}]
  set free [free_core_area]
  set utilization [expr {100.0 * $cell_area / $free}]
  set core [$block getCoreArea]
  set core_height [expr {double([$core yMax] - [$core yMin]) / $tech_units}]
  set core_width [expr {double([$core xMax] - [$core xMin]) / $tech_units}]
  set fixed_area [expr {$core_width * $core_height - $free}]
  set width [expr {($cell_area * 100.0 / $::target_utilization + $fixed_area) / $core_height}]
  puts [format "utilization: cells %.0f um2, free core %.0f um2, %.1f%%" $cell_area $free $utilization]
  puts [format "utilization: %.0f%% needs a core width of about %.1f um" $::target_utilization $width]
  return $utilization
}

# Clock arrivals at every register and SRAM clock pin, one line a pin and corner.
# Insertion is the latest late arrival, and skew the spread of the mean of early
# and late arrivals, the measure of the port budgets.
proc report_clock_arrivals {file} {
  set sinks [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
    dict set sinks [get_full_name $pin] $pin
  }
  set srams [get_cells -hierarchical -filter "ref_name == $::sram_master"]
  foreach name $::sram_clock_pins {
    foreach pin [get_pins -of_objects $srams -filter "name == $name"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set out [open $file w]
  set summary {}
  foreach corner {slow fast} {
    set means {}
    set latest 0.0
    set missing 0
    dict for {name pin} $sinks {
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        incr missing
        continue
      }
      set mean [expr {($early + $late) / 2.0}]
      lappend means $mean
      set latest [expr {max($latest, $late)}]
      puts $out [format "%s %s %.4f %.4f" $corner $name $early $late]
    }
    set line [format "%s corner: %d clock pins, insertion %.3f ns, skew %.3f ns (mean arrivals %.3f to %.3f ns), %d untimed" \
      $corner [llength $means] $latest [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $missing]
    puts $out "# $line"
    lappend summary $line
  }
  close $out
  puts [join $summary \n]
  return $summary
}

# Hold into the SRAM inputs at both corners, one report a corner and a summary.
proc report_sram_hold {prefix} {
  set inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram_master"] \
    -filter "direction == input"]
  set summary {}
  foreach corner {fast slow} {
    report_checks -path_delay min -scenes $corner -to $inputs -group_path_count [llength $inputs] \
      -endpoint_path_count 1 -format end -digits 3 > $prefix.sram.$corner.rpt
    set slacks {}
    set report [open $prefix.sram.$corner.rpt]
    while {[gets $report line] >= 0} {
      if {[regexp {^\S+/A_\S+ +\(\S+\) +[-0-9.]+ +[-0-9.]+ +([-0-9.]+)} $line -> slack]} {
        lappend slacks $slack
      }
    }
    close $report
    if {![llength $slacks]} {
      error "no SRAM input hold check read from $prefix.sram.$corner.rpt"
    }
    set short [llength [lmap slack $slacks {expr {$slack < $::hold_margin ? $slack : [continue]}}]]
    lappend summary [format "%s corner: %d SRAM inputs timed, worst hold slack %.3f ns, %d below %.2f ns" \
      $corner [llength $slacks] [tcl::mathfunc::min {*}$slacks] $short $::hold_margin]
  }
  set out [open $prefix.rpt w]
  puts $out [join $summary \n]
  close $out
  puts [join $summary \n]
}

# Scan links between branches of one clock root have no lockup latch, so hold
# is repaired under the shift constraints too, after the functional repair.
proc repair_shift_hold {} {
  read_sdc [file join [file dirname $::env(SLICE_SDC)] shift.sdc]
  set_propagated_clock [all_clocks]
  report_worst_slack -min -digits 3
  repair_timing -hold -hold_margin $::hold_margin
  report_worst_slack -min -digits 3
  read_sdc $::env(SLICE_SDC)
  set_propagated_clock [all_clocks]
}

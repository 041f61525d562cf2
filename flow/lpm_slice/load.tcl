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

proc read_stage {name} {
  global build
  read_db [file join $build $name.odb]
  read_sdc $::env(SLICE_SDC)
  source $::platform/setRC.tcl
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

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# corners
define_corners slow fast
foreach corner {slow fast} {
  foreach file $liberty($corner) {
    if {[file exists $file]} {
      read_liberty -corner $corner $file
    }
  }
}

proc run_hook {stage} {
  if {![info exists ::env(TOOL_HOOKS)]} return
  set hook [file join $::env(TOOL_HOOKS) top_$stage.tcl]
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

# Behind the clock tree the port budgets count from the tree's mean arrival, so
# the constraints are read with clock_tree_built set and the clocks propagated.
proc read_stage {name} {
  read_db [file join $::build $name.odb]
  set ::clock_tree_built [expr {$name ni {floorplan scan_swap pdn place}}]
  read_sdc $::env(TOP_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Constraints of one mode, func, shift or capture. Shift holds the resets by
# case analysis, which the other modes' constraints do not undo.
proc read_mode {mode} {
  unset_case_analysis [get_ports {rst_n ring_rst_n}]
  set sdc $::env(TOP_SDC)
  if {$mode ne "func"} {
    set sdc [file join [file dirname $sdc] $mode.sdc]
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Clock arrivals of clk at the top's own registers and at the slice clock pins,
# one line a pin and corner, and the figures counted flat over both levels.
# Skew is the spread of the mean of early and late arrivals, the measure of the
# port budgets, and insertion the latest late arrival. A slice adds the
# arrivals of its own routed layout, read from its flow, to that of its pin.
proc report_clock_arrivals {file} {
  set inside [dict create]
  set handle [open $::slice_arrivals]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line corner pin early late
    dict lappend inside $corner [list $early $late]
  }
  close $handle

  set registers {}
  set slice_pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::slice_name} continue
    lappend registers $pin
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::slice_name"] -filter "name == clk"] {
    lappend slice_pins $pin
  }

  set out [open $file w]
  set summary {}
  foreach corner {slow fast} {
    if {![dict exists $inside $corner]} {
      error "no $corner arrivals of the slice in $::slice_arrivals"
    }
    set inner_means [lmap pair [dict get $inside $corner] {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
    set inner_lates [lmap pair [dict get $inside $corner] {lindex $pair 1}]
    set inner_low [tcl::mathfunc::min {*}$inner_means]
    set inner_high [tcl::mathfunc::max {*}$inner_means]
    set inner_late [tcl::mathfunc::max {*}$inner_lates]

    set top_means {}
    set top_late 0.0
    set flat_means {}
    set flat_late 0.0
    set missing 0
    set ring 0
    foreach pin [concat $registers $slice_pins] {
      set name [get_full_name $pin]
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
      if {[regexp {\(ring_clk \^\) r } $text]} {
        incr ring
        continue
      }
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        incr missing
        continue
      }
      set mean [expr {($early + $late) / 2.0}]
      puts $out [format "%s %s %.4f %.4f" $corner $name $early $late]
      if {$pin in $slice_pins} {
        lappend flat_means [expr {$mean + $inner_low}] [expr {$mean + $inner_high}]
        set flat_late [expr {max($flat_late, $late + $inner_late)}]
        lappend summary [format "%s corner: slice pin %s at %.3f ns, its sinks at %.3f to %.3f ns" \
          $corner $name $mean [expr {$mean + $inner_low}] [expr {$mean + $inner_high}]]
      } else {
        lappend top_means $mean
        lappend flat_means $mean
        set top_late [expr {max($top_late, $late)}]
        set flat_late [expr {max($flat_late, $late)}]
      }
    }
    if {$missing || ![llength $top_means]} {
      error "clock arrivals: $missing pins untimed at the $corner corner"
    }
    lappend summary [format "%s corner: top %d clock pins, insertion %.3f ns, skew %.3f ns (mean arrivals %.3f to %.3f ns), %d on ring_clk, %d untimed" \
      $corner [llength $top_means] $top_late \
      [expr {[tcl::mathfunc::max {*}$top_means] - [tcl::mathfunc::min {*}$top_means]}] \
      [tcl::mathfunc::min {*}$top_means] [tcl::mathfunc::max {*}$top_means] $ring $missing]
    lappend summary [format "%s corner: flat estimate, insertion %.3f ns, skew %.3f ns (mean arrivals %.3f to %.3f ns)" \
      $corner $flat_late [expr {[tcl::mathfunc::max {*}$flat_means] - [tcl::mathfunc::min {*}$flat_means]}] \
      [tcl::mathfunc::min {*}$flat_means] [tcl::mathfunc::max {*}$flat_means]]
  }
  foreach line $summary {
    puts $out "# $line"
  }
  close $out
  puts [join $summary \n]
  return $summary
}

# Centre of the mean clock arrivals of clk at one corner: that of the top's own
# registers under the key top, and that of each slice's sinks, counted from its
# clock pin, under the pin's name.
proc clock_centres {corner} {
  set inner_means {}
  set handle [open $::slice_arrivals]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line sink_corner pin early late
    if {$sink_corner eq $corner} {
      lappend inner_means [expr {($early + $late) / 2.0}]
    }
  }
  close $handle
  set inner [expr {([tcl::mathfunc::min {*}$inner_means] + [tcl::mathfunc::max {*}$inner_means]) / 2.0}]

  set centres [dict create]
  set top_means {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
    set mean [expr {($early + $late) / 2.0}]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::slice_name} continue
    lappend top_means $mean
  }
  dict set centres top [expr {([tcl::mathfunc::min {*}$top_means] + [tcl::mathfunc::max {*}$top_means]) / 2.0}]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::slice_name"] -filter "name == clk"] {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no arrival of clk at [get_full_name $pin]"
    }
    dict set centres [get_full_name $pin] [expr {($early + $late) / 2.0 + $inner}]
  }
  return $centres
}

# Scan links between branches of one clock root have no lockup latch, so hold
# is repaired under the shift constraints too, after the functional repair.
# Shift holds the resets by case analysis, which the functional constraints
# do not undo.
proc repair_shift_hold {} {
  read_sdc [file join [file dirname $::env(TOP_SDC)] shift.sdc]
  set_propagated_clock [all_clocks]
  report_worst_slack -min -digits 3
  repair_timing -hold -hold_margin $::hold_margin
  report_worst_slack -min -digits 3
  unset_case_analysis [get_ports {rst_n ring_rst_n}]
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}

# Delay cells ahead of the registers that an input port reaches with less than
# the input hold margin, in every mode. Returns the number of cells.
proc repair_input_hold {label} {
  set count 0
  foreach mode {func shift capture} {
    read_mode $mode
    set ends [dict create]
    foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $::input_hold_margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port] || [get_property [get_cells -of_objects $pin] ref_name] eq $::slice_name} {
        puts [format "%s: %s input hold at %s %.3f ns, left as it is" $label $mode [get_full_name $pin] [get_property $path slack]]
        continue
      }
      dict set ends [get_full_name $pin] $pin
    }
    dict for {name pin} $ends {
      set before [get_property $pin slack_min]
      if {$before >= $::input_hold_margin} continue
      set delay_cell ""
      foreach cell $::test_hold_cells {
        if {$delay_cell eq ""} {
          set delay_cell [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name input_hold -net_name input_hold]
        } else {
          replace_cell $delay_cell $cell
        }
        if {[get_property $pin slack_min] >= $::input_hold_margin} break
      }
      incr count
      puts [format "%s: %s input hold at %s %.3f ns, %.3f ns behind %s" $label $mode $name $before [get_property $pin slack_min] $cell]
    }
  }
  read_mode func
  return $count
}

source [file join $::env(HOLD_FLOW) load.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
read_stage route
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]
set hold_options {}
run_hook hold_start

# Hold at both corners in every repaired mode and setup at slow in func, one
# line each in hold.rounds.rpt. Returns the ends below the margin, by name.
proc report_hold_round {label} {
  set short [dict create]
  set lines {}
  foreach mode $::hold_modes {
    read_mode $mode
    foreach corner {fast slow} {
      set count 0
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
          -slack_max $::hold_margin] {
        set pin [get_property $path endpoint]
        dict set short [get_full_name $pin] $pin
        incr count
      }
      lappend lines [format "%s %s %s: hold WNS %.3f ns, TNS %.3f ns, %d ends below %.2f ns" $label $mode $corner \
        [worst_slack -scene $corner -min] [total_negative_slack -scene $corner -min] $count $::hold_margin]
    }
  }
  read_mode func
  set ::setup_slack [worst_slack -scene slow -max]
  lappend lines [format "%s func slow: setup WNS %.3f ns, TNS %.3f ns" $label $::setup_slack \
    [total_negative_slack -scene slow -max]]
  set out [open $::build/hold.rounds.rpt a]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  return $short
}

# connections of every signal net, to find the nets that a repair touched
proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

file delete -force $build/hold.rounds.rpt
write_def $build/hold.rc0.def
read_corner_parasitics $build/hold.rc0.def $build/hold.rc0
set short [report_hold_round "round 0"]
set setup_before $setup_slack
set round 0
set added 0
while {[dict size $short] && $round < $hold_rounds} {
  incr round
  puts "hold: round $round, [dict size $short] ends below $hold_margin ns"

  # Only the cells added below may move.
  set before [net_connections]
  set fixed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed_cells $inst
    }
  }
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental

  # repair
  foreach mode $hold_modes {
    read_mode $mode
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_options
  }
  read_mode func
  detailed_placement
  foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
  }
  set new_cells [expr {[llength [$block getInsts]] - $cells_before}]
  incr added $new_cells

  # touched nets routed again
  set after [net_connections]
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
    }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "hold: round $round added $new_cells cells and touched [llength $touched] nets"
  if {![llength $touched]} {
    puts "hold: round $round changed no net, so the ends below the margin stay"
    break
  }
  detailed_route -output_drc $build/hold.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_drc_iterations -verbose 1

  # antennas
  set antenna_faults [check_antennas -report_file $build/hold.antenna.rpt]
  if {$antenna_faults > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_placement
    detailed_route -output_drc $build/hold.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -droute_end_iter $route_drc_iterations -verbose 1
    set antenna_faults [check_antennas -report_file $build/hold.antenna.rpt]
  }
  puts "hold: round $round, $antenna_faults antenna violations left"

  write_def $build/hold.rc$round.def
  read_corner_parasitics $build/hold.rc$round.def $build/hold.rc$round
  set short [report_hold_round "round $round"]
}

puts [format "hold: %d rounds, %d cells added, %d ends below %.2f ns, setup at slow %.3f ns before and %.3f ns after" \
  $round $added [dict size $short] $hold_margin $setup_before $setup_slack]
if {$setup_slack < min($setup_before, $setup_margin)} {
  error "hold: the repair cost setup at the slow corner"
}
run_hook hold_end
write_db $build/hold.odb

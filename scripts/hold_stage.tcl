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
    if {[info exists ::input_hold_margin]} {
      set count 0
      foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
          -slack_max $::input_hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [get_property [get_cells -of_objects $pin] ref_name] eq $::slice_name} continue
        dict set short [get_full_name $pin] $pin
        incr count
      }
      lappend lines [format "%s %s: %d ends from input ports below %.2f ns" $label $mode $count $::input_hold_margin]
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

# Pins of the clock network whose slew at slow is above the aim in any
# repaired mode, by name.
proc clock_slew_pins {} {
  set over [dict create]
  foreach mode $::hold_modes {
    read_mode $mode
    set pins {}
    foreach pin [get_pins -hierarchical -quiet *] {
      if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::clock_slew_aim} continue
      # A clock port's net and the net of a top clock pin buffer run where no
      # row lies, so a buffer there would be legalized far from its place, and
      # such nets are left out.
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set pin_buffers [expr {[info exists ::clock_pin_ports] ? [lmap port $::clock_pin_ports {string cat $port _pin_buffer}] : {}}]
        if {![llength $driver] || [get_name [get_cells -of_objects $driver]] in $pin_buffers} {
          dict set ::port_clock_pins [get_full_name $pin] 1
          continue
        }
      }
      dict set over [get_full_name $pin] $pin
    }
  }
  read_mode func
  return $over
}

# A buffer of a delay chain ahead of a clock net's driver: a buffer whose
# input comes from another buffer and whose nets each have one load. The tree
# builder puts such chains in only to delay a branch. Returns NULL if there is
# none.
proc chain_buffer {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return NULL
  }
  set upstream NULL
  foreach level {1 2} {
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      return NULL
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return NULL
    }
    if {$level == 1} {
      set upstream $driver
    }
    set input [$driver findITerm A]
  }
  return $upstream
}

# The driver of each slow clock net grows one size. A gate or the largest
# buffer gets a buffer after it instead, or the largest buffer a copy of itself
# for some of its loads. Returns the cells that were grown or added, which must
# be free to move.
proc repair_clock_slew {pins} {
  set grown {}

  # The nets are found before any change, since a new buffer moves loads to
  # its own net.
  set nets [dict create]
  set over [dict create]
  dict for {name pin} $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![dict exists $nets [get_full_name $net]] || $slew > [lindex [dict get $nets [get_full_name $net]] 2]} {
      dict set nets [get_full_name $net] [list $net $pin $slew]
    }
    dict lappend over [get_full_name $net] $pin
  }
  dict for {name entry} $nets {
    lassign $entry net pin slew
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    set size [lsearch -exact $::clock_buffer_sizes $master]
    set steps [expr {$slew > 1.3 * $::clock_slew_aim ? 2 : 1}]
    set largest [expr {[llength $::clock_buffer_sizes] - 1}]
    if {$size >= 0 && $size < $largest} {
      set cell [get_cells -of_objects $driver]
      set bigger [lindex $::clock_buffer_sizes [expr {min($size + $steps, $largest)}]]
      replace_cell $cell $bigger
      lappend grown [get_full_name $cell]
      puts [format "hold: clock net %s at %.3f ns, %s grown from %s to %s" [get_full_name $net] $slew [get_full_name $cell] \
        $master $bigger]
    } else {
      # The largest buffer gets a buffer half way to its loads. A gate gets
      # one beside it, since a gate's weak drive reaches the aim only into a
      # short wire, not into half of a long one. A kept driver takes the
      # buffer ahead of the loads.
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set all_loads [llength $loads]

      # Where the largest buffer's own pin is within the aim, only the loads
      # over it are moved. The tree can leave such a net with loads on both
      # sides of its driver, where a buffer toward all of them would stand
      # further from the far ones than the driver does.
      set over_names [lmap pin [dict get $over $name] {get_full_name $pin}]
      if {$size >= 0 && [get_full_name $driver] ni $over_names} {
        set loads [lmap load $loads {expr {[get_full_name $load] in $over_names ? $load : [continue]}}]
      }
      set partial [expr {[llength $loads] < $all_loads}]

      # Such loads go to a copy of the driver beside it, on the same input,
      # so that they keep their number of stages and about their arrival.
      if {$partial} {
        set block [ord::get_db_block]
        set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        incr ::clock_splits
        set copy [odb::dbInst_create $block [$driver_inst getMaster] clock_slew_copy$::clock_splits]
        set copy_net [odb::dbNet_create $block clock_slew_copy_net$::clock_splits]
        $copy_net setSigType CLOCK
        set rule [[$block findNet [get_full_name $net]] getNonDefaultRule]
        if {$rule ne "NULL"} {
          $copy_net setNonDefaultRule $rule
        }
        [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
        [$copy findITerm X] connect $copy_net
        foreach load $loads {
          set iterm [$block findITerm [get_full_name $load]]
          $iterm disconnect
          $iterm connect $copy_net
        }
        lassign [$driver_inst getLocation] copy_x copy_y
        $copy setOrient [$driver_inst getOrient]
        $copy setLocation $copy_x $copy_y
        $copy setPlacementStatus PLACED
        lappend grown [$copy getName]
        puts [format "hold: clock net %s at %.3f ns, %d of its %d loads moved to a copy of %s" [get_full_name $net] \
          $slew [llength $loads] $all_loads [$driver_inst getName]]
        continue
      }
      set points [lmap load $loads {[[ord::get_db_block] findITerm [get_full_name $load]] getAvgXY}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points])}]
      lassign [[[ord::get_db_block] findITerm [get_full_name $driver]] getAvgXY] found driver_x driver_y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set share [expr {$size < 0 ? 0.0 : 0.5}]
      set location [list [expr {($driver_x + $share * ($x - $driver_x)) / $dbu}] \
        [expr {($driver_y + $share * ($y - $driver_y)) / $dbu}]]
      set buffer [lindex $::clock_buffer_sizes end-1]
      if {[catch {insert_buffer -buffer_cell $buffer -net $net -location $location -buffer_name clock_slew \
          -net_name clock_slew}]} {
        insert_buffer -buffer_cell $buffer -load_pins $loads -location $location -buffer_name clock_slew -net_name clock_slew
      }
      puts [format "hold: clock net %s at %.3f ns, driven by %s, buffered at %.1f %.1f" [get_full_name $net] $slew \
        $master {*}$location]

      # The new buffer delays every load of the net, and a buffer of a delay
      # chain ahead of the driver comes out in its place, so that the branch
      # keeps about the arrival that the tree was balanced to.
      set driver_inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
      set chain [chain_buffer $driver_inst]
      if {$chain ne "NULL"} {
        set chain_name [$chain getName]
        set chain_input [[$chain findITerm A] getNet]
        set chain_output [[$chain findITerm X] getNet]
        set load [$driver_inst findITerm A]
        $load disconnect
        foreach iterm [$chain getITerms] {
          $iterm disconnect
        }
        odb::dbInst_destroy $chain
        odb::dbNet_destroy $chain_output
        $load connect $chain_input
        puts "hold: delay chain buffer $chain_name ahead of [$driver_inst getName] taken out"
      } else {
        # With no chain ahead, the repeaters behind the new buffer (buffers
        # that drive one load each) grow to the largest size, which takes back
        # part of the new stage's delay on a long trunk.
        set net [get_nets -of_objects [lindex $loads 0]]
        while {1} {
          set next [get_pins -quiet -of_objects $net -filter "direction == input"]
          if {[llength $next] != 1} break
          set cell [get_cells -of_objects $next]
          set master [get_property $cell ref_name]
          if {[lsearch -exact $::clock_buffer_sizes $master] < 0} break
          set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} break
          if {$master ne [lindex $::clock_buffer_sizes end]} {
            replace_cell $cell [lindex $::clock_buffer_sizes end]
            lappend grown [get_full_name $cell]
            puts [format "hold: repeater %s behind the new buffer grown from %s to %s" [get_full_name $cell] $master \
              [lindex $::clock_buffer_sizes end]]
          }
        }
      }
    }
  }
  return $grown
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

set port_clock_pins [dict create]
set clock_splits 0
file delete -force $build/hold.rounds.rpt
write_def $build/hold.rc0.def
read_corner_parasitics $build/hold.rc0.def $build/hold.rc0
set short [report_hold_round "round 0"]
set slow_clock [clock_slew_pins]
set setup_before $setup_slack
set round 0
set clock_round 0
set added 0
# Clock rounds come first, since each moves the clock arrivals that hold is
# judged against.
while 1 {
  if {[dict size $slow_clock] && $clock_round < $clock_rounds} {
    set kind clock
    incr clock_round
  } elseif {[dict size $short] && $round - $clock_round < $hold_rounds} {
    set kind hold
  } else {
    break
  }
  incr round
  puts "hold: round $round ($kind), [dict size $short] ends below $hold_margin ns, [dict size $slow_clock] clock pins above $clock_slew_aim ns"

  # Only the cells added below may move.
  set before [net_connections]
  # A clock round may take a chain buffer out, so the cells are kept by name.
  set fixed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed_cells [$inst getName]
    }
  }
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental

  # repair
  if {$kind eq "clock"} {
    foreach name [repair_clock_slew $slow_clock] {
      [$block findInst $name] setPlacementStatus PLACED
    }
  } else {
    foreach mode $hold_modes {
      read_mode $mode
      repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_options
    }
    if {[info procs repair_input_hold] ne ""} {
      repair_input_hold hold
    }
  }
  read_mode func
  detailed_placement
  foreach name $fixed_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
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
  set slow_clock [clock_slew_pins]
}

if {[dict size $port_clock_pins]} {
  puts "hold: clock pins above $clock_slew_aim ns on the clock pins' own nets, left as they are: [dict keys $port_clock_pins]"
}
puts [format "hold: %d rounds, %d cells added, %d ends below %.2f ns, %d clock pins above %.2f ns, setup at slow %.3f ns before and %.3f ns after" \
  $round $added [dict size $short] $hold_margin [dict size $slow_clock] $clock_slew_aim $setup_before $setup_slack]
# The stage may spend setup down to the margin, or its value before the stage
# if that was lower, less the allowance.
set setup_floor [expr {min($setup_before, $setup_margin) - $setup_allowance}]
if {$setup_slack < $setup_floor} {
  error "hold: the repair cost setup at the slow corner"
}
run_hook hold_end
write_db $build/hold.odb

source [file join $::env(ECO_FLOW) load.tcl]
set eco_build $::env(ECO_BUILD)
set eco_change $::env(ECO_CHANGE)
set eco_route_threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 8}]

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# wiring of every net
proc eco_wiring {} {
  set wiring [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wiring [$net getName] {0 {}}
      continue
    }
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] [$shape xMin] [$shape yMin]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set wiring [$net getName] [list [$wire getLength] [lsort -unique $shapes]]
  }
  return $wiring
}

proc eco_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

set wiring_before [eco_wiring]
set places_before [eco_places]

# netlist edits
# The change file names every object by query. Spares, tie cells and tie nets
# are dont_touch, so each edit lifts that flag on the instance and nets it
# touches, and the stage sets it again once the nets are routed.
set eco_touched {}
set eco_lifted {}

proc eco_lift {object kind name} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::eco_lifted [list $object $kind $name]
    puts "eco: dont_touch lifted on $kind $name"
  }
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_touched [$net getName]] < 0} {
    lappend ::eco_touched [$net getName]
  }
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "eco: port $port is on no net"
  }
  return [$net getName]
}

proc eco_pin_net {inst_name pin} {
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is on no net"
  }
  return [$net getName]
}

proc eco_driver {net_name} {
  set drivers {}
  foreach iterm [[eco_net $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  if {[llength $drivers] != 1} {
    error "eco: net $net_name has [llength $drivers] cell drivers"
  }
  return [lindex $drivers 0]
}

proc eco_centre {inst_name} {
  set box [[eco_inst $inst_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A spare is free while its output is open and every input is on a tie net. A
# spare clock gate drives its flops and takes the scan enable from the start,
# so it is free while its GATE is on a tie net.
proc eco_spare_free {inst} {
  set gate [$inst findITerm GATE]
  if {$gate ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
    set net [$gate getNet]
    return [expr {$net ne "NULL" && [string match "*_tie*_net" [$net getName]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "*_tie*_net" [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# nearest free spare of a kind (inv_1, nand2_1 and so on) to the mean centre
# of the given instances
proc eco_nearest_spare {kind inst_names} {
  set x 0.0
  set y 0.0
  foreach name $inst_names {
    lassign [eco_centre $name] cx cy
    set x [expr {$x + $cx / [llength $inst_names]}]
    set y [expr {$y + $cy / [llength $inst_names]}]
  }
  set best ""
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${::spare_prefix}_*_${kind}_*" [$inst getName]] || ![eco_spare_free $inst]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind"
  }
  puts [format "eco: spare %s is %.1f um from the centre of %s" $best [expr {$best_distance / $::units}] [join $inst_names ", "]]
  return $best
}

# the one register whose name, without escapes, is the RTL's register name
# followed by the suffix that synthesis gives
proc eco_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers are named $name"
  }
  return [lindex $found 0]
}

# input pins on a net, as instance and pin pairs
proc eco_loads {net_name} {
  set loads {}
  foreach iterm [[eco_net $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# The scan link from a net to the next flop may pass through buffers, delay
# cells and lockup latches. Returns the flop whose SCD the net reaches, or
# nothing at the end of a chain.
proc eco_scan_next {net_name} {
  set nets [list [eco_net $net_name]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [[$inst getMaster] isSequential]} {
        lappend found [$inst getName]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] || ([string match sg13g2_dllrq_* $master] && $pin eq "D")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "eco: net $net_name reaches the scan input of [llength $found] flops"
  }
  return [lindex $found 0]
}

# flops of the chain that starts at a scan input port, in shift order
proc eco_chain {port} {
  set flops {}
  set next [eco_scan_next [eco_port_net $port]]
  while {$next ne ""} {
    if {[lsearch -exact $flops $next] >= 0} {
      error "eco: the chain from $port loops at $next"
    }
    lappend flops $next
    set next [eco_scan_next [eco_pin_net $next Q]]
  }
  if {![llength $flops]} {
    error "eco: port $port reaches no scan flop"
  }
  return $flops
}

# registers clocked by a clock gate, below it through the clock tree buffers
proc eco_gated_flops {gate_name} {
  set nets [list [[eco_iterm $gate_name GCLK] getNet]]
  set flops {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend flops [$inst getName]
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# A flop that the change stitches into a chain is recorded here, and the
# chain list of the base is written out with it after the flop before it.
set eco_scan_inserts {}
proc eco_scan_insert {flop after} {
  eco_inst $flop
  eco_inst $after
  lappend ::eco_scan_inserts [list $flop $after]
  puts "eco: $flop listed in its chain after $after"
}

proc eco_distance {first second} {
  lassign [eco_centre $first] x0 y0
  lassign [eco_centre $second] x1 y1
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / $::units}]
}

proc eco_create_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  eco_touch $net
  puts "eco: net $name created"
  return $name
}

proc eco_cut {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is on no net"
  }
  eco_lift [$iterm getInst] instance $inst_name
  eco_lift $net net [$net getName]
  eco_touch $net
  $iterm disconnect
  puts "eco: $inst_name/$pin cut from [$net getName]"
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    eco_cut $inst_name $pin
  }
  set net [eco_net $net_name]
  eco_lift [$iterm getInst] instance $inst_name
  eco_lift $net net $net_name
  eco_touch $net
  $iterm connect $net
  puts "eco: $inst_name/$pin joined to $net_name"
}

set spares_before [dict create]
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}_*" [$inst getName]] && ![string match *_tie* [$inst getName]]} {
    dict set spares_before [$inst getName] [eco_spare_free $inst]
  }
}

global_route -start_incremental
source $eco_change
if {![llength $eco_touched]} {
  error "eco: $eco_change changes no net"
}
foreach name $eco_touched {
  set net [eco_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $name, [llength [$net getITerms]] cell pins and [llength [$net getBTerms]] ports, to be routed again"
}
global_route -end_incremental

# detailed route
# Only the changed nets are without wires. The router keeps the other wires but
# may shift some to make room, which the report below lists.
set_thread_count $eco_route_threads
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_build/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_drc_iterations -verbose 1
set_thread_count $threads

foreach entry $eco_lifted {
  lassign $entry object kind name
  $object setDoNotTouch 1
  puts "eco: dont_touch set again on $kind $name"
}

# no cell added or moved
set places_after [eco_places]
set cell_changes {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend cell_changes "$name added ($place)"
  } elseif {[dict get $places_before $name] ne $place} {
    lappend cell_changes "$name was [dict get $places_before $name], is $place"
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend cell_changes "$name removed"
  }
}

# wiring against the base
proc eco_missing {shapes others} {
  set count 0
  foreach shape $shapes {
    if {[lsearch -exact -sorted $others $shape] < 0} {
      incr count
    }
  }
  return $count
}

set wiring_after [eco_wiring]
set moved {}
set report [open $eco_build/wiring.rpt w]
puts $report "# net, changed by the edit or other, wire length before and after (um), shapes gone and new"
dict for {name after} $wiring_after {
  set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {0 {}}}]
  if {$before eq $after} continue
  set changed [expr {[lsearch -exact $eco_touched $name] >= 0 ? "changed" : "other"}]
  puts $report [format "%s %s %.2f %.2f %d %d" $name $changed [expr {double([lindex $before 0]) / $units}] \
    [expr {double([lindex $after 0]) / $units}] [eco_missing [lindex $before 1] [lindex $after 1]] \
    [eco_missing [lindex $after 1] [lindex $before 1]]]
  if {$changed eq "other"} {
    lappend moved $name
  }
}
close $report
puts "eco: [llength $eco_touched] nets changed and routed again, [llength $moved] other nets rewired by the router"
foreach name [lrange $moved 0 19] {
  puts "eco: rewired $name"
}

# checks
file delete -force $eco_build/final.drc.rpt
drt::check_drc -output_file $eco_build/final.drc.rpt
set drc [open $eco_build/final.drc.rpt]
set router_violations [regexp -all {violation type} [read $drc]]
close $drc
set antenna_faults [check_antennas -report_file $eco_build/final.antenna.rpt]
puts "eco: $router_violations router violations, $antenna_faults antenna violations, [llength $cell_changes] cells added, removed or moved"
foreach line [lrange $cell_changes 0 19] {
  puts "eco: $line"
}

# spares that the change used
set used {}
dict for {name free} $spares_before {
  if {$free && ![eco_spare_free [$block findInst $name]]} {
    lappend used $name
  }
}
set handle [open $eco_build/spares.used w]
puts $handle "# spares used by [file tail [file dirname $eco_change]]/[file tail $eco_change], one a line: spare and cell"
foreach name $used {
  puts $handle "$name [[[$block findInst $name] getMaster] getName]"
}
close $handle
puts "eco: [llength $used] spares used: [join $used {, }]"

# chain list
set base_chains [file join [file dirname $::env(ECO_BASE)] base.chains.txt]
if {[file exists $base_chains]} {
  set handle [open $base_chains]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[regexp {^# generated by (\S+): (.*)$} [lindex $lines 0] -> generator fields]} {
    lset lines 0 "# generated by scripts/eco_stage.tcl from the chain list of $generator and the flops that\
 [file tail $eco_change] stitched in: $fields"
  }
  foreach insert $eco_scan_inserts {
    lassign $insert flop after
    set clock [[[eco_iterm $flop CLK] getNet] getName]
    set index -1
    set heading -1
    set position 0
    foreach line $lines {
      set words [split [string trim $line]]
      if {[lindex $words 0] eq "chain"} {
        set current $position
      } elseif {[lindex $words 0] eq "flop" && [lindex $words 1] eq $after} {
        set index $position
        set heading $current
      }
      incr position
    }
    if {$index < 0} {
      error "eco: $after is in no chain of $base_chains"
    }
    set words [split [lindex $lines $heading]]
    lset words 4 [expr {[lindex $words 4] + 1}]
    lset lines $heading [join $words]
    set lines [linsert $lines [expr {$index + 1}] "  flop $flop $clock"]
    puts "eco: chain [lindex $words 1] lists [lindex $words 4] flops"
  }
  set handle [open $eco_build/chains.txt w]
  puts $handle [join $lines \n]
  close $handle
} elseif {[llength $eco_scan_inserts]} {
  error "eco: the change stitches flops, but $base_chains is missing"
}

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells $fill_cells $eco_build/final.v

if {$router_violations || $antenna_faults || [llength $cell_changes]} {
  error "eco: the change did not route clean in place"
}

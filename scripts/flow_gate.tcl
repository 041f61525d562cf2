# Holds the last database of a level's flow to what CI requires: every endpoint
# constrained, every constraint matching an object, macros legal, supplies
# connected, nets routed once the level is routed, no router violation and no
# negative slack, unless signoff/pending lists the miss under the key
# flow_CHECK_LEVEL. A check that can't run counts as failed.
#
# env: GATE_LEVEL, GATE_DB, GATE_SDC, GATE_LIBS (slow corner), GATE_FAST_LIBS
# (fast corner, optional), GATE_STAGE (place, cts, grt, route or final),
# GATE_LAYERS (signal layers such as Metal1-Metal5, optional) and, for a routed
# stage, GATE_DRC (the router's violation report)

set level $::env(GATE_LEVEL)
set stage $::env(GATE_STAGE)
set routed [expr {$stage in {route final}}]
set failures {}
set pending {}

if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $handle
}

proc verdict {check ok figure} {
  global level failures pending
  set key flow_${check}_$level
  if {$ok} {
    puts "PASS $key $figure"
  } elseif {[lsearch -exact $pending $key] >= 0} {
    puts "OPEN $key $figure (listed in signoff/pending)"
  } else {
    puts "FAIL $key $figure"
    lappend failures $key
  }
}

# corners
set corners [list slow $::env(GATE_LIBS)]
if {[info exists ::env(GATE_FAST_LIBS)] && $::env(GATE_FAST_LIBS) ne ""} {
  lappend corners fast $::env(GATE_FAST_LIBS)
}
define_corners {*}[dict keys $corners]
dict for {corner files} $corners {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $::env(GATE_DB)

# constraints that match nothing
# The messages of read_sdc are caught and searched for objects that were not
# found. Behind the clock tree the port budgets count from the tree.
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
set messages ""
set sdc_ok [expr {![catch {with_output_to_variable messages {read_sdc $::env(GATE_SDC)}} message]}]
if {!$sdc_ok} {
  puts "read_sdc: $message"
}
set unmatched 0
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches no|no objects} $line]} {
    puts "sdc: $line"
    incr unmatched
  }
}
verdict sdc [expr {$sdc_ok && $unmatched == 0}] "unmatched=$unmatched"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef [file rootname $::env(GATE_DB)].gate.spef
  write_spef $spef
  read_spef $spef
} elseif {$stage in {cts grt} && [info exists ::env(GATE_LAYERS)] && $::env(GATE_LAYERS) ne ""} {
  # Placement estimates read the slice 0.5 ns worse than its global routes, so
  # a stage behind the tree is routed globally again for the estimate.
  set_routing_layers -signal $::env(GATE_LAYERS)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# unconstrained endpoints
set report ""
set unconstrained -1
set unread 0
set delay_bound 0
if {![catch {with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}}]} {
  set unconstrained 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name] || [string match "There *" $name] || [string match {\[*} $name]} continue
    # an input port that drives nothing is reported by some timers, but no
    # path ends there: the header bytes that hold no key field are unread
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
        ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      incr unread
      continue
    }
    # The timer lists an end that only an unclocked input reaches, although a
    # set_max_delay from that input times it (the reset pins' synchronizers).
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
      incr delay_bound
      continue
    }
    incr unconstrained
    if {$unconstrained <= 10} {
      puts "unconstrained: $name"
    }
  }
}
verdict unconstrained [expr {$unconstrained == 0}] "endpoints=$unconstrained unread_inputs=$unread delay_bound=$delay_bound"

# macros inside the die, on the grid and apart
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
set bad_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "macro outside the die or unplaced: [$inst getName]"
    incr bad_macros
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "macro off the manufacturing grid: [$inst getName]"
    incr bad_macros
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "macros overlap: [$inst getName] [$other getName]"
      incr bad_macros
    }
  }
  lappend macros $inst
}
verdict macros [expr {$bad_macros == 0}] "macros=[llength $macros] faults=$bad_macros"

# legal standard-cell placement
set placement_ok [expr {![catch {check_placement} message]}]
if {!$placement_ok} {
  puts "check_placement: $message"
}
verdict placement $placement_ok ""

# supply pins on supply nets
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "supply pin not on a supply net: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supply [expr {$open_supply == 0}] "open=$open_supply"

# routed nets and router violations, once the level is routed
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  verdict routed [expr {$unrouted == 0}] "unrouted=$unrouted"
  set violations -1
  if {[info exists ::env(GATE_DRC)] && [file exists $::env(GATE_DRC)]} {
    set handle [open $::env(GATE_DRC)]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
  }
  verdict drc [expr {$violations == 0}] "violations=$violations"
} else {
  puts "NOTE flow_routed_$level and flow_drc_$level: the level is not routed yet ($stage)"
}

# slack at every corner loaded
set setup [worst_slack -max]
set hold [worst_slack -min]
verdict setup [expr {$setup >= 0}] [format "wns=%.3f ns tns=%.3f ns" $setup [total_negative_slack -max]]
verdict hold [expr {$hold >= 0}] [format "whs=%.3f ns ths=%.3f ns" $hold [total_negative_slack -min]]

if {[llength $failures]} {
  puts "FLOW GATE FAIL $level: $failures"
  exit 1
}
puts "FLOW GATE PASS $level"

source [file join [file dirname [info script]] .. flow lpm_slice load.tcl]

# after: the old fill stage with the decaps named first
# after-all: decaps in every gap of four sites or more, on the routed slice
# before: the same decaps, locked ahead of the detailed route
# planted: the after case with one Metal1 box beside a decap, as a bad input
set decap_case $::env(DECAP_CASE)
if {$decap_case ni {after after-all before planted}} {
  error "DECAP_CASE is $decap_case, not after, after-all, before or planted"
}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# The placer takes the widest cell that fits, whatever the order of the list, so
# fill_8 and fill_4 are left out wherever the decaps must have the gaps. fill_2
# and fill_1 close what is left, because no decap fits a gap of one to three
# sites and filler_placement stops on a gap that it cannot close.
set gap_cells {sg13g2_fill_2 sg13g2_fill_1}

proc decap_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::decap_cells} {
      lappend found $inst
    }
  }
  return $found
}

proc report_decaps {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count [dict create]
  set area 0.0
  foreach inst [decap_instances] {
    set master [$inst getMaster]
    dict incr count [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  }
  set total [tcl::mathop::+ 0 {*}[dict values $count]]
  puts [format "decaps: %d cells (%s), %.1f um2" $total $count $area]
}

# markers of the kit's decks
# Markers inside an SRAM are counted apart, because the sign-off command checks
# the SRAMs as black boxes. Every other marker fails the case and is listed with
# the cells and the wires that touch it.
if {[info exists ::env(DECAP_MARKERS)]} {
  set reports $::env(DECAP_MARKERS)
  set verdict "decap $decap_case"
  foreach file [list $build/final.odb {*}$reports] {
    if {![file readable $file]} {
      puts "FAIL $verdict: $file is missing"
      exit 1
    }
  }
  read_db $build/final.odb
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $srams]} {
    puts "FAIL $verdict: $build/final.odb has no SRAM"
    exit 1
  }

  set rules_run {}
  set markers {}
  set counts [dict create]
  foreach report $reports {
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {<top-cell>([^<]*)</top-cell>} $text -> top_cell] || $top_cell ne $design} {
      puts "FAIL $verdict: $report is no deck report of $design"
      exit 1
    }
    set rules [lmap {whole name} [regexp -all -inline {<name>([^<]+)</name>} $text] {set name}]
    set deck ""
    regexp {<generator>drc: script='[^']*/([^/']+)'</generator>} $text -> deck
    switch -- $deck {
      ihp-sg13g2.drc {set needed {Act.a Cnt.c M1.b M1.e TM2.a}}
      sg13g2_maximal.drc {set needed {NW.a LU.a LU.c}}
      default {
        puts "FAIL $verdict: $report is from no deck of the kit"
        exit 1
      }
    }
    set missing [lmap rule $needed {expr {$rule in $rules ? [continue] : $rule}}]
    if {[llength $missing]} {
      puts "FAIL $verdict: $deck did not run $missing"
      exit 1
    }
    lappend rules_run {*}[lsearch -all -inline -not -exact $rules $design]
    set unparsed 0
    set start 0
    while {[set open [string first <item> $text $start]] >= 0} {
      set start [string first </item> $text $open]
      set item [string range $text $open $start]
      set numbers {}
      foreach {whole value} [regexp -all -inline {<value>(?:polygon|box|edge-pair|edge|path): ([^<]*)</value>} $item] {
        lappend numbers {*}[regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?} $value]
      }
      if {![regexp {<category>'?([^<']+)'?</category>} $item -> rule] || [llength $numbers] < 4 || [llength $numbers] % 2} {
        incr unparsed
        continue
      }
      set xs [lmap {x y} $numbers {expr {round($x * $units)}}]
      set ys [lmap {x y} $numbers {expr {round($y * $units)}}]
      set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      lassign $box x0 y0 x1 y1
      set place outside
      foreach sram $srams {
        lassign $sram sx0 sy0 sx1 sy1
        if {$x0 >= $sx0 - 10 && $y0 >= $sy0 - 10 && $x1 <= $sx1 + 10 && $y1 <= $sy1 + 10} {
          set place inside
        }
      }
      dict update counts $rule entry {
        if {![info exists entry]} {
          set entry {outside 0 inside 0}
        }
        dict incr entry $place
      }
      if {$place eq "outside"} {
        lappend markers [list $rule {*}$box]
      }
    }
    if {$unparsed} {
      puts "FAIL $verdict: $unparsed markers of $report could not be read"
      exit 1
    }
  }
  set rules_run [lsort -unique $rules_run]

  # cells and wires at the markers, found through a grid of 10 um squares
  set step [expr {10 * $units}]
  proc squares {x0 y0 x1 y1} {
    set keys {}
    for {set i [expr {$x0 / $::step}]} {$i <= $x1 / $::step} {incr i} {
      for {set j [expr {$y0 / $::step}]} {$j <= $y1 / $::step} {incr j} {
        lappend keys $i,$j
      }
    }
    return $keys
  }
  set grid [dict create]
  set index 0
  foreach marker $markers {
    foreach key [squares {*}[lrange $marker 1 4]] {
      dict lappend grid $key $index
    }
    incr index
  }
  set found [dict create]
  proc note {what x0 y0 x1 y1} {
    foreach key [squares $x0 $y0 $x1 $y1] {
      if {![dict exists $::grid $key]} continue
      foreach index [dict get $::grid $key] {
        lassign [lindex $::markers $index] rule mx0 my0 mx1 my1
        if {$x0 <= $mx1 + 10 && $x1 >= $mx0 - 10 && $y0 <= $my1 + 10 && $y1 >= $my0 - 10} {
          dict set ::found $index $what 1
        }
      }
    }
  }
  if {[llength $markers]} {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      note "cell [[$inst getMaster] getName] [$inst getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
          set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
          note "wire $layer [$net getName]" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set layer [expr {[$sbox isVia] ? "via" : [[$sbox getTechLayer] getName]}]
          note "wire $layer [$net getName]" [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }

  # report
  dict for {rule entry} $counts {
    puts "rule $rule: [dict get $entry outside] outside the SRAMs, [dict get $entry inside] inside them"
  }
  set listed [dict create]
  set pairs [dict create]
  set index 0
  foreach marker $markers {
    lassign $marker rule x0 y0 x1 y1
    set at [expr {[dict exists $found $index] ? [dict keys [dict get $found $index]] : {}}]
    if {[regexp {^(T?M[1-5])\.} $rule -> prefix]} {
      set layer [dict get {M1 Metal1 M2 Metal2 M3 Metal3 M4 Metal4 M5 Metal5 TM1 TopMetal1 TM2 TopMetal2} $prefix]
      set at [lmap what $at {expr {[lindex $what 0] eq "wire" && [lindex $what 1] ni [list $layer via] ? [continue] : $what}}]
    }
    set masters [lsort -unique [lmap what $at {expr {[lindex $what 0] eq "cell" ? [lindex $what 1] : [continue]}}]]
    set signal_wires [lmap what $at {expr {[lindex $what 0] eq "wire" && [lindex $what 2] ni {VDD VSS} ? $what : [continue]}}]
    dict incr pairs "$rule [join [concat $masters [expr {[llength $signal_wires] ? "signal-wire" : ""}]] { + }]"
    dict incr listed $rule
    if {[dict get $listed $rule] <= 8} {
      puts [format "marker %s (%.3f, %.3f) - (%.3f, %.3f) um: %s" $rule [expr {double($x0) / $units}] \
        [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}] [join $at {; }]]
    }
    incr index
  }
  dict for {pair count} $pairs {
    puts "pair $pair: $count"
  }
  set inside [tcl::mathop::+ 0 {*}[lmap entry [dict values $counts] {dict get $entry inside}]]
  if {[llength $markers]} {
    puts "FAIL $verdict: [llength $markers] markers outside the SRAMs, $inside inside them; [llength $rules_run] rules run"
    exit 1
  }
  puts "PASS $verdict: no marker outside the SRAMs, $inside inside them; [llength $rules_run] rules run"
  exit 0
}

switch $decap_case {
  after {
    read_stage route
    run_hook final_start
    filler_placement [concat $decap_cells $fill_cells]
  }
  after-all {
    read_stage route
    run_hook final_start
    filler_placement [concat $decap_cells $gap_cells]
  }
  before {
    read_stage grt
    set_routing_layers -signal $signal_layers
    run_hook route_start

    # decaps into the free sites
    filler_placement [concat $decap_cells $gap_cells]
    foreach inst [[ord::get_db_block] getInsts] {
      set name [[$inst getMaster] getName]
      if {$name in $decap_cells} {
        $inst setPlacementStatus LOCKED
      } elseif {$name in $gap_cells} {
        odb::dbInst_destroy $inst
      }
    }
    global_connect
    check_placement
    report_decaps

    # detailed route
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -droute_end_iter $route_drc_iterations -verbose 1
    run_hook route_repair

    # antennas
    set antenna_faults [check_antennas -report_file $build/route.antenna.rpt]
    if {$antenna_faults > 0} {
      repair_antennas $antenna_diode -ratio_margin $antenna_margin
      global_connect
      detailed_placement
      detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_drc_iterations -verbose 1
      set antenna_faults [check_antennas -report_file $build/route.antenna.rpt]
    }
    puts "route: $antenna_faults antenna violations left"
    run_hook route_end
    write_db $build/route.odb

    # fill
    filler_placement $fill_cells
  }
  planted {
    # one Metal1 box 0.1 um beside the middle finger of the first decap_8
    read_stage filled
    set block [ord::get_db_block]
    set decap [lindex [lmap inst [decap_instances] {expr {[[$inst getMaster] getName] eq "sg13g2_decap_8" ? $inst : [continue]}}] 0]
    set transform [$decap getTransform]
    set finger {}
    foreach mpin [[[$decap getMaster] findMTerm VDD] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        if {[$rect dy] > 1000 && ($finger eq "" || [$rect dx] > [$finger dx])} {
          set finger $rect
        }
      }
    }
    set net [odb::dbNet_create $block decap_plant]
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [[$block getTech] findLayer Metal1] [expr {[$finger xMax] + 100}] [expr {[$finger yMin] + 200}] \
      [expr {[$finger xMax] + 260}] [expr {[$finger yMin] + 700}] NONE
    puts "planted: Metal1 box of net decap_plant 0.1 um east of the VDD finger of [$decap getName] at [$decap getLocation]"
  }
}
global_connect
check_placement
report_decaps

# router check
file delete -force $build/final.drc.rpt
drt::check_drc -output_file $build/final.drc.rpt
set drc [open $build/final.drc.rpt]
set router_violations [regexp -all {violation type} [read $drc]]
close $drc
set antenna_faults [check_antennas -report_file $build/final.antenna.rpt]
puts "decap $decap_case: $router_violations router violations, $antenna_faults antenna violations"

write_db $build/final.odb
write_def $build/final.def

set level $::env(IR_LEVEL)
set slice_name $::env(SLICE_NAME)
set top_name $::env(TOP_NAME)
set work $::env(IR_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set supply(VDD) 1.2
set supply(VSS) 0.0

# limits
set share_pct $::env(IR_SHARE_PCT)
set limit_pct $::env(IR_LIMIT_PCT)
set scale $::env(IR_SCALE)
set failed 0

proc need_file {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  return $path
}

proc percent {drop} {
  return [expr {100.0 * $drop / $::supply(VDD)}]
}

proc verdict {pass text} {
  if {!$pass} {
    incr ::failed
  }
  puts "[expr {$pass ? "PASS" : "FAIL"}] ir $text"
}

# Every pin of the level must take its activity from the trace, because an
# unannotated pin would be counted as idle.
proc read_activity {scope} {
  read_saif -scope $scope [need_file $::env(IR_SAIF)]
  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    error "cannot read the activity annotation: $annotation"
  }
  if {$unannotated || !$annotated} {
    error "$unannotated pins under $scope have no activity from $::env(IR_SAIF), $annotated have"
  }
}

# total and macro power in watts
proc power_totals {} {
  with_output_to_variable report {report_power -corner typical -digits 6}
  set totals {}
  foreach group {Total Macro} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value]} {
      error "no $group line in the power report"
    }
    lappend totals $value
  }
  return $totals
}

# sources along the supply pins on one layer, one a pin width
proc write_sources {net layer path} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set handle [open $path w]
  set count 0
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $layer} continue
      set width [expr {min([$box getDX], [$box getDY]) / $dbu}]
      set vertical [expr {[$box getDY] > [$box getDX]}]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set start [expr {($vertical ? [$box yMin] : [$box xMin]) / $dbu + $width / 2}]
      set end [expr {($vertical ? [$box yMax] : [$box xMax]) / $dbu}]
      for {set along $start} {$along < $end} {set along [expr {$along + $width}]} {
        if {$vertical} {
          set y $along
        } else {
          set x $along
        }
        puts $handle [format "%.3f, %.3f, %.3f, %.2f" $x $y $width $::supply($net)]
        incr count
      }
    }
  }
  close $handle
  if {!$count} {
    error "no $layer pin of $net"
  }
}

# worst drop over all instance pins of a voltage file, and the drop of each
# pin of the named instances
proc read_drops {path net {instances {}}} {
  set handle [open [need_file $path]]
  gets $handle header
  set worst -1.0
  set rows 0
  set pins {}
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $handle
      error "cannot read line '$line' of $path"
    }
    set drop [expr {abs($::supply($net) - [lindex $fields 5])}]
    set worst [expr {max($worst, $drop)}]
    set name [string map {\\ {}} [lindex $fields 0]]
    if {$name in $instances && (![dict exists $pins $name] || $drop > [dict get $pins $name])} {
      dict set pins $name $drop
    }
    incr rows
  }
  close $handle
  if {!$rows} {
    error "$path holds no pins"
  }
  return [list $worst $pins]
}

# outline for the maps: die, then every block instance
proc write_outline {path} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set handle [open $path w]
  set die [$block getDieArea]
  puts $handle [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle [format "block %s %.3f %.3f %.3f %.3f" [string map {\\ {}} [$inst getName]] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  close $handle
}

# typical corner
define_corners typical
read_liberty -corner typical [need_file $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
if {$level eq $slice_name} {
  read_liberty -corner typical [need_file $::env(SLICE_KIT)/${sram_master}_typ_1p20V_25C.lib]
  set build $::env(SLICE_BUILD)
  set source_layer TopMetal1
} else {
  read_liberty -corner typical [need_file $::env(SLICE_BUILD)/${slice_name}_typ.lib]
  set build $::env(TOP_BUILD)
  set source_layer TopMetal2
}
read_db [need_file $build/final.odb]
read_spef [need_file $build/final.spef]
write_outline $work/$level.outline
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage $supply($net) -corner typical
  write_sources $net $source_layer $work/$level.$net.sources
}

# slice copies, each with its own activity
if {$level eq $slice_name} {
  set results {}
  set busiest ""
  set busiest_power 0.0
  foreach copy $::env(IR_COPIES) {
    read_activity $::env(IR_SCOPE)/$copy
    lassign [power_totals] power sram_power
    puts [format "ir: $slice_name %s draws %.2f mW, of which the SRAMs %.2f mW" $copy [expr {$power * 1e3}] \
      [expr {$sram_power * 1e3}]]
    set result [list $copy $power]
    foreach net {VDD VSS} {
      set csv $work/$slice_name.$copy.$net.csv
      analyze_power_grid -net $net -corner typical -vsrc $work/$slice_name.$net.sources -voltage_file $csv
      set drop [lindex [read_drops $csv $net] 0]
      lappend result $net $drop
      puts [format "ir: $slice_name %s worst %s drop %.2f mV (%.3f%%)" $copy $net [expr {$drop * 1e3}] [percent $drop]]
      set worst($copy,$net) $drop
    }
    lappend results $result
    if {$power > $busiest_power} {
      set busiest $copy
      set busiest_power $power
    }
  }
  set handle [open $work/$slice_name.drops w]
  puts $handle [join $results \n]
  close $handle

  foreach net {VDD VSS} {
    file copy -force $work/$slice_name.$busiest.$net.csv $work/$slice_name.$net.csv
    set drop $worst($busiest,$net)
    verdict [expr {[percent $drop] <= $share_pct}] [format "$slice_name %s: %.2f mV (%.3f%%) in %s at full load, %.2f mW (share %g%%)" \
      $net [expr {$drop * 1e3}] [percent $drop] $busiest [expr {$busiest_power * 1e3}] $share_pct]
  }
  exit [expr {$failed ? 1 : 0}]
}

# top
# The slice run must come first, because each slice copy is given the power
# and the inner drop that it wrote.
read_activity $::env(IR_SCOPE)
puts [format "ir: $top_name own cells draw %.2f mW" [expr {[lindex [power_totals] 0] * 1e3}]]
set handle [open [need_file $work/$slice_name.drops]]
set slice_lines [split [string trim [read $handle]] \n]
close $handle
set block [ord::get_db_block]
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_name} {
    set copy [string map {\\ {}} [$inst getName]]
    lappend copies $copy
    set instance($copy) [$inst getName]
  }
}
if {[lsort $copies] ne [lsort $::env(IR_COPIES)]} {
  error "the top holds the slices {$copies}, the slice run had {$::env(IR_COPIES)}"
}
foreach line $slice_lines {
  if {[llength $line] != 6} {
    error "cannot read line '$line' of $work/$slice_name.drops"
  }
  lassign $line copy power
  set inside($copy,VDD) [lindex $line 3]
  set inside($copy,VSS) [lindex $line 5]
  set_pdnsim_inst_power -inst $instance($copy) -power $power -corner typical
  set slice_power($copy) $power
}
if {[llength $slice_lines] != [llength $copies]} {
  error "$work/$slice_name.drops holds [llength $slice_lines] slices, the top [llength $copies]"
}

foreach net {VDD VSS} {
  set csv $work/$top_name.$net.csv
  analyze_power_grid -net $net -corner typical -vsrc $work/$top_name.$net.sources -voltage_file $csv
  lassign [read_drops $csv $net $copies] drop pins
  verdict [expr {[percent $drop] <= $share_pct}] [format "$top_name %s: %.2f mV (%.3f%%) at full load (share %g%%)" \
    $net [expr {$drop * 1e3}] [percent $drop] $share_pct]

  # The drop at a slice's pins adds to the worst drop inside it. The network is
  # linear, so every drop scales with the power.
  foreach copy $copies {
    if {![dict exists $pins $copy]} {
      error "no $net pin of $copy in $csv"
    }
    set outside [dict get $pins $copy]
    set flat [expr {$outside + $inside($copy,$net)}]
    set scaled [expr {$flat * $scale}]
    puts [format "ir: %s %s draws %.2f mW, drop %.2f mV at its pins and %.2f mV inside" $copy $net \
      [expr {$slice_power($copy) * 1e3}] [expr {$outside * 1e3}] [expr {$inside($copy,$net) * 1e3}]]
    verdict [expr {[percent $scaled] <= $limit_pct}] [format "flat %s %s: %.2f mV (%.3f%%) at full load, %.2f mV (%.3f%%) at %gx (limit %g%%)" \
      $copy $net [expr {$flat * 1e3}] [percent $flat] [expr {$scaled * 1e3}] [percent $scaled] $scale $limit_pct]
  }
}
puts "ir: [expr {$failed ? "FAIL, $failed checks missed" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]

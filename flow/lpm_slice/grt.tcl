source [file join [file dirname [info script]] load.tcl]
read_stage place
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_hook grt_start

file delete -force $build/grt.congestion.rpt
global_route -allow_congestion -congestion_report_file $build/grt.congestion.rpt \
  -guide_file $build/grt.guide

# channel overflow
# Each congestion marker of the router is checked against the two pin channels,
# counted from SRAM edge to SRAM edge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {$sram_halo * $units}]
set markers 0
set in_channel 0
if {[file exists $build/grt.congestion.rpt]} {
  set report [open $build/grt.congestion.rpt]
  while {[gets $report line] >= 0} {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} continue
    incr markers
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x0 * $units < [$box xMax] && $x1 * $units > [$box xMin] &&
            $y0 * $units < [$box yMax] + $halo && $y1 * $units > [$box yMin] - $halo} {
          incr in_channel
        }
      }
    }
  }
  close $report
}
puts "grt: $markers congestion markers, $in_channel of them in the pin channels"

# timing
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {fanout capacitance slew} \
  -digits 3 > $build/grt.setup.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
run_hook grt_end

write_db $build/grt.odb
write_def $build/grt.def

# sram input hold
# Hold into the SRAM inputs is read at both corners with ideal clocks, then
# repaired in this session only to count the delay cells. The database above is
# saved before the repair.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] \
  -filter "direction == input"]

proc sram_hold {corner report_file} {
  global sram_inputs hold_margin
  report_checks -path_delay min -scenes $corner -to $sram_inputs -group_path_count [llength $sram_inputs] \
    -endpoint_path_count 1 -format end -digits 3 > $report_file
  set slacks {}
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^\S+/A_\S+ +\(\S+\) +[-0-9.]+ +[-0-9.]+ +([-0-9.]+)} $line -> slack]} {
      lappend slacks $slack
    }
  }
  close $report
  set failing [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
  set short [llength [lmap slack $slacks {expr {$slack < $hold_margin ? $slack : [continue]}}]]
  format "%s corner: %d SRAM inputs timed, worst hold slack %.3f ns, %d below 0, %d below %.2f ns" \
    $corner [llength $slacks] [tcl::mathfunc::min {*}$slacks] $failing $short $hold_margin
}

set summary {}
foreach corner {fast slow} {
  lappend summary "before repair, [sram_hold $corner $build/hold.sram.$corner.rpt]"
}

set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}]

# Delay cells ahead of the SRAMs are the added cells on the chain of buffers,
# inverters and delay cells that leads back from an SRAM input to its source.
set ahead {}
foreach pin $sram_inputs {
  set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach source [$net getITerms] {
      if {[$source isOutputSignal]} {
        set driver [$source getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} break
    if {![dict exists $before [$driver getName]]} {
      dict set ahead [$driver getName] 1
    }
    set net [[lindex [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
  }
}
lappend summary [format "hold repair at a margin of %.2f ns: %d cells in all, %d of them ahead of SRAM inputs" \
  $hold_margin $added [dict size $ahead]]
foreach corner {fast slow} {
  lappend summary "after repair, [sram_hold $corner $build/hold.sram.$corner.repaired.rpt]"
}
set hold_report [open $build/hold.rpt w]
puts $hold_report [join $summary \n]
close $hold_report
puts [join $summary \n]

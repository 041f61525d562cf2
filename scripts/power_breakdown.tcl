# No constraints are read, so that every pin takes its activity from the trace,
# as in the power check.
set flat_constraints 0
source [file join [file dirname [info script]] flat_load.tcl]

set out_dir $::env(BREAKDOWN_DIR)
file mkdir $out_dir

proc group_total {report group} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value]} {
    error "no $group total in the power report"
  }
  return $value
}

# cells and register clock pins
# A hierarchical instance would list its leaf cells a second time.
set cells [get_cells -hierarchical -filter "is_hierarchical == false"]
set registers [get_cells -hierarchical -filter "is_sequential == true && is_clock_gate == false && is_macro == false"]
set clock_pins [get_pins -of_objects $registers -filter "is_register_clock == true"]
if {[llength $clock_pins] != [llength $registers]} {
  error "[llength $registers] registers have [llength $clock_pins] clock pins, not one each"
}
puts "breakdown: [llength $cells] cells, [llength $registers] flip-flops and latches"

foreach {run saif scope} $::env(BREAKDOWN_SAIFS) {
  read_saif -scope $scope [need_file $saif]
  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    error "cannot read the activity annotation: $annotation"
  }
  file delete $out_dir/$run.unannotated.txt
  if {$unannotated} {
    report_activity_annotation -report_unannotated > $out_dir/$run.unannotated.txt
  }
  with_output_to_variable report [list report_power -scene typ -digits 6]
  puts [format "TOTAL %s %s %s %s %d %d" $run [group_total $report Total] [group_total $report Macro] \
    [group_total $report Pad] $annotated $unannotated]
  report_power -instances $cells -scene typ -digits 9 -format json > $out_dir/$run.cells.json

  # clock pins stopped
  # A register's clock-pin power is what its internal power loses when that pin
  # alone stops toggling. Each pin keeps its duty, because the conditions of the
  # data pins' power read the clock level. All duties are read before the first
  # change, since a read after a change weighs the whole design again.
  set duties [lmap pin $clock_pins {lindex [get_property $pin activity] 1}]
  foreach pin $clock_pins duty $duties {
    set_power_activity -pins $pin -density 0 -duty $duty
  }
  report_power -instances $registers -scene typ -digits 9 -format json > $out_dir/$run.stopped.json
  unset_power_activity -pins $clock_pins
}

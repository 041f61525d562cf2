# OpenSTA takes the activity of every pin of a defined clock from the clock's
# period, which would hide the gated clocks that the simulation stopped. No
# constraints are read, so every pin takes its activity from the simulation.
set flat_constraints 0
source [file join [file dirname [info script]] flat_load.tcl]

proc group_total {report group} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value]} {
    error "no $group total in the power report"
  }
  return $value
}

# one line a run and scope: total, macro and pad power in watts
foreach {run saif scope} $::env(POWER_SAIFS) {
  read_saif -scope $scope [need_file $saif]
  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    error "cannot read the activity annotation: $annotation"
  }
  with_output_to_variable report [list report_power -scene typ -digits 6]
  puts [format "POWER %s %s %s %s %s %d %d" $run $scope [group_total $report Total] [group_total $report Macro] \
    [group_total $report Pad] $annotated $unannotated]
}

source [file join [file dirname [info script]] flat_load.tcl]

set report_file $::env(TIMING_REPORT)
set setup_limit [expr {[info exists ::env(SETUP_SLACK_LIMIT)] ? $::env(SETUP_SLACK_LIMIT) : 0.0}]
set hold_limit [expr {[info exists ::env(HOLD_SLACK_LIMIT)] ? $::env(HOLD_SLACK_LIMIT) : 0.0}]
set failed 0

# A slack this large means that nothing was timed.
set untimed 1e20

file delete -force $report_file
foreach corner $corners {
  foreach {check side limit} [list setup max $setup_limit hold min $hold_limit] {
    set worst [worst_slack -scene $corner -$side]
    set total [total_negative_slack -scene $corner -$side]
    if {$worst > $untimed} {
      puts "FAIL $check $mode $corner: no path is timed"
      incr failed
      continue
    }
    report_checks -scenes $corner -path_delay $side -group_path_count 5 -sort_by_slack \
      -format full_clock -fields {fanout capacitance slew} -digits 3 >> $report_file
    set verdict [expr {$worst >= $limit ? "PASS" : "FAIL"}]
    puts [format "%s %s %s %s: worst slack %.3f ns (limit %.3f), TNS %.3f ns" \
      $verdict $check $mode $corner $worst $limit $total]
    incr failed [expr {$verdict eq "FAIL"}]
  }
}

# hold at the input ports
# The chip drives the inputs from its own registers with no minimum delay, so
# each input port has a hold margin of its own, in every mode and corner.
set input_limit [expr {[info exists ::env(INPUT_HOLD_LIMIT)] ? $::env(INPUT_HOLD_LIMIT) : 0.075}]
foreach corner $corners {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set paths [find_timing_paths -from $port -path_delay min -scenes $corner]
    if {[llength $paths]} {
      lappend slacks [list [get_full_name $port] [get_property [lindex $paths 0] slack]]
    }
  }
  if {![llength $slacks]} {
    puts "FAIL input hold $mode $corner: no input port is timed"
    incr failed
    continue
  }
  set slacks [lsort -real -index 1 $slacks]
  set short [llength [lmap entry $slacks {expr {[lindex $entry 1] < $input_limit ? 1 : [continue]}}]]
  lassign [lindex $slacks 0] port worst
  set verdict [expr {$short ? "FAIL" : "PASS"}]
  puts [format "%s input hold %s %s: worst %.3f ns at %s (limit %.3f), %d of %d timed inputs short" \
    $verdict $mode $corner $worst $port $input_limit $short [llength $slacks]]
  incr failed [expr {$short > 0}]
}

finish "flat timing $mode" $failed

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

finish "flat timing $mode" $failed

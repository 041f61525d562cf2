# extracted timing
source [file join [file dirname [info script]] .. .. scripts corner_parasitics.tcl]
read_corner_parasitics $build/final.def $build/final
# The port budgets count from the mean clock arrival when the constraints are
# read, so they are read again on the extracted wires, as sign-off reads them.
read_mode func
set summary {}
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -sort_by_slack -format full_clock \
    -fields {fanout capacitance slew} -digits 3 > $build/final.setup.$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -sort_by_slack -format full_clock \
    -digits 3 > $build/final.hold.$corner.rpt
  lappend summary [format "%s corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [worst_slack -scene $corner -max] [total_negative_slack -scene $corner -max] \
    [worst_slack -scene $corner -min] [total_negative_slack -scene $corner -min]]
}
report_clock_arrivals $build/final.arrivals.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.electrical.rpt
report_design_area
set timing [open $build/final.timing.rpt w]
puts $timing [join $summary \n]
close $timing
puts [join $summary \n]

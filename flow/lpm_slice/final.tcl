source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. .. scripts corner_parasitics.tcl]
read_stage hold
run_hook final_start

# fill
filler_placement $fill_cells
global_connect
check_placement

# checks
file delete -force $build/final.drc.rpt
drt::check_drc -output_file $build/final.drc.rpt
set drc [open $build/final.drc.rpt]
set router_violations [regexp -all {violation type} [read $drc]]
close $drc
set antenna_faults [check_antennas -report_file $build/final.antenna.rpt]
puts "final: $router_violations router violations, $antenna_faults antenna violations"
run_hook final_end

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# extracted timing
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
report_sram_hold $build/final.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.electrical.rpt
report_utilization
set timing [open $build/final.timing.rpt w]
puts $timing [join $summary \n]
close $timing
puts [join $summary \n]

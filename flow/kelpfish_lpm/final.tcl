source [file join [file dirname [info script]] load.tcl]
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

source [file join [file dirname [info script]] final_report.tcl]

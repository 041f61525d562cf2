source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Static drop at the typical corner, from the routed top with the default
# switching activity. The slices' timing views carry no power, so each slice is
# given the total of the slice flow's own power report. The taps of the edge
# buses are the only sources.
define_corners typical
foreach file $liberty(typ) {
  read_liberty -corner typical $file
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
report_power -digits 4 > $build/ir.power.rpt

set handle [open $slice_build/ir.power.rpt]
set slice_power ""
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $handle] -> slice_power
close $handle
if {$slice_power eq ""} {
  error "no total in $slice_build/ir.power.rpt"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::slice_name} continue
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_power -corner typical
  puts [format "ir: %s draws %.1f mW" [$inst getName] [expr {$slice_power * 1e3}]]
}

# sources at the taps
set dbu [$block getDbUnitsPerMicron]
foreach {net volts} {VDD 1.2 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources $build/ir.$net.sources
  set handle [open $sources w]
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      puts $handle [format "%.3f, %.3f, %.3f, %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box getDX] / double($dbu)}] $volts]
    }
  }
  close $handle
  analyze_power_grid -net $net -corner typical -vsrc $sources -voltage_file $build/ir.$net.csv \
    -enable_em -em_outfile $build/ir.$net.current.csv
}

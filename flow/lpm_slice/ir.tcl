source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Static drop at the typical corner, from the placed database with the default
# switching activity and no clock tree. The supply pins on TopMetal1 are the sources.
define_corners typical
read_liberty -corner typical $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typical $kit_copy/${sram_master}_typ_1p20V_25C.lib
read_db $build/place.odb
read_sdc $::env(SLICE_SDC)
report_power -digits 4 > $build/ir.power.rpt

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -corner typical -voltage_file $build/ir.VDD.csv
analyze_power_grid -net VSS -corner typical -voltage_file $build/ir.VSS.csv

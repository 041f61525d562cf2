source [file join [file dirname [info script]] load.tcl]

read_db $build/floorplan.odb
source scripts/scan_swap.tcl
write_db $build/scan_swap.odb

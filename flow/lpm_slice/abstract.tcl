source [file join [file dirname [info script]] load.tcl]
set stage $::env(SLICE_ABSTRACT_FROM)
read_db $build/$stage.odb
write_abstract_lef -bloat_occupied_layers $build/$::design.lef
set die [[ord::get_db_block] getDieArea]
set note [open $build/ABSTRACT_READY w]
puts $note [format "%s written from the %s database, %.2f x %.2f um" [file normalize $build/$::design.lef] $stage \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
close $note

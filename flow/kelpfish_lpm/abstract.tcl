source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $build/$::top_name.lef
set die [[ord::get_db_block] getDieArea]
puts [format "abstract: %s written from the final database, %.2f x %.2f um" [file normalize $build/$::top_name.lef] \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

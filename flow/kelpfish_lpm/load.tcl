source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib $stdcell_libs {
  read_liberty $lib
}
if {$slice_lib ne "" && [file exists $slice_lib]} {
  read_liberty $slice_lib
}

proc run_hook {stage} {
  if {![info exists ::env(TOOL_HOOKS)]} return
  set hook [file join $::env(TOOL_HOOKS) top_$stage.tcl]
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

proc read_stage {name} {
  read_db [file join $::build $name.odb]
  read_sdc $::env(TOP_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

source [file join [file dirname [info script]] flat_load.tcl]

# Setup and hold slack of every path that starts at the named registers, worst
# first for each register and endpoint, in one mode and one corner a session.
# ECO_REGISTERS holds regular expressions on the registers' names as the
# netlist gives them, without escapes.
set report_file $::env(PATH_REPORT)
set corner [lindex $corners 0]
set failed 0

set registers {}
foreach pattern [regexp -all -inline {\S+} $::env(ECO_REGISTERS)] {
  set found {}
  foreach cell [all_registers -edge_triggered] {
    if {[regexp -- $pattern [string map {\\ {}} [get_full_name $cell]]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    puts "FAIL no register matches $pattern"
    incr failed
  }
  lappend registers {*}$found
}

set report [open $report_file w]
foreach cell $registers {
  set name [string map {\\ {}} [get_full_name $cell]]
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from $clock_pin -path_delay $side -scenes $corner -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FAIL $mode $corner $check $name: no path is timed"
      incr failed
      continue
    }
    foreach path $paths {
      set endpoint [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
      puts $report [format "%s %s %s %s %.3f %s" $mode $corner $check $name [get_property $path slack] $endpoint]
    }
    set worst [lindex $paths 0]
    puts [format "path %s %s %s %s: worst %.3f ns to %s, %d endpoints" $mode $corner $check $name \
      [get_property $worst slack] [string map {\\ {}} [get_full_name [get_property $worst endpoint]]] [llength $paths]]
  }
}
close $report

# full reports of the worst path of each kind
foreach {check side} {setup max hold min} {
  set pins [get_pins -of_objects $registers -filter "is_register_clock"]
  report_checks -from $pins -path_delay $side -scenes $corner -group_path_count 3 -sort_by_slack -format full_clock \
    -fields {fanout capacitance slew} -digits 3 >> $report_file.full
}

finish "eco paths $mode $corner" $failed

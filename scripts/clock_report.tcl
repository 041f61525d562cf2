source [file join [file dirname [info script]] flat_load.tcl]

set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 5.1}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.7}]
set report_file $::env(CLOCK_REPORT)
set failed 0

# clock sinks
# Every edge-triggered register that the clock reaches in this mode and the SRAM
# clock pins that it reaches, which for clk must be both pins of every SRAM. The
# register query ignores case analysis, so a register behind the ring clock mux
# is kept only where the clock passes the mux. Cells whose outputs are clocks
# (the clock gates) are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  if {1 in [lmap output $outputs {sta::is_clock $output}]} continue
  dict set sinks [get_full_name $pin] $pin
}
set srams [get_cells -hierarchical -quiet -filter "ref_name == $sram_master"]
foreach pin [get_pins -quiet -of_objects $srams -filter "name == A_CLK || name == A_BIST_CLK"] {
  if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  dict set sinks [get_full_name $pin] $pin
}
set sram_pins [llength [lsearch -all -glob [dict keys $sinks] */A_*CLK]]
puts [format "clock: %d sinks of %s, %d of them on %d SRAMs" [dict size $sinks] $clock_name \
  $sram_pins [llength $srams]]
if {$clock_name eq "clk" && $sram_pins != 2 * [llength $srams]} {
  error "$sram_pins SRAM clock pins are on $clock_name, not all [expr {2 * [llength $srams]}]"
}
if {![dict size $sinks]} {
  error "no register of $clock_name found"
}

# Rise arrival at every sink, early and late. The rising edge of clk is the
# active edge of every register and SRAM, directly or through an inverter.
proc rise_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  foreach edge {{\^} v} {
    if {[regexp "\\($clock $edge\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

# insertion and skew
# Insertion is the latest late arrival. Skew is the spread of late arrivals over
# the sinks at one corner.
set out [open $report_file w]
puts $out "# mode corner sink early late"
foreach corner $corners {
  set latest -1e9
  set earliest 1e9
  set untimed {}
  dict for {name pin} $sinks {
    set arrival [rise_arrival $pin $corner $clock_name]
    if {![llength $arrival]} {
      lappend untimed $name
      continue
    }
    lassign $arrival early late
    puts $out "$mode $corner $name $early $late"
    if {$late > $latest} {
      set latest $late
      set latest_pin $name
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin $name
    }
  }
  if {[llength $untimed]} {
    puts "FAIL clock $mode $corner: [llength $untimed] sinks have no arrival of $clock_name, such as [lrange $untimed 0 2]"
    incr failed
    continue
  }
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
  puts [format "%s clock insertion %s %s: %.3f ns (limit %.2f) at %s" $verdict $mode $corner $latest $insertion_limit $latest_pin]
  incr failed [expr {$verdict eq "FAIL"}]
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "%s clock skew %s %s: %.3f ns (limit %.2f), late arrivals %.3f at %s to %.3f ns" \
    $verdict $mode $corner $skew $skew_limit $earliest $earliest_pin $latest]
  incr failed [expr {$verdict eq "FAIL"}]
}

close $out

finish "clock $mode" $failed

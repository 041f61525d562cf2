source [file join [file dirname [info script]] flat_load.tcl]

set report_file $::env(CLOCK_REPORT)
set failed 0

# A slew report for each pin and corner takes minutes a mode on the flat top,
# so a session times one corner and reads each pin's slew as a property.
if {[llength $corners] != 1} {
  error "the slew check times one corner a session, not $corners"
}
set corner [lindex $corners 0]

# clock-path limit of the constraints
# The timer has no query for it, so it is read from the constraint file, which
# must give one value on every clock.
set limits {}
set sdc [open $::env(FLAT_SDC)]
foreach line [split [read $sdc] \n] {
  if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
  if {![regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks\s} $line -> value]
      || ![string is double -strict $value]} {
    error "cannot read the clock-path limit from: $line"
  }
  lappend limits $value
}
close $sdc
set limits [lsort -unique -real $limits]
if {![llength $limits]} {
  error "$::env(FLAT_SDC) sets no clock-path slew limit"
}
if {[llength $limits] > 1} {
  error "$::env(FLAT_SDC) sets clock-path slew limits of $limits, not one"
}
set slew_limit [lindex $limits 0]

# clock network
# The clock source ports and every leaf pin on which the timer finds a clock in
# this mode: tree buffers, clock gates and the clock mux in and out, antenna
# diodes on clock nets, and the register, latch and SRAM clock pins.
set tree_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set tree_pins [get_full_name $source] $source
  }
}
foreach pin [get_pins -hierarchical -quiet *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    dict set tree_pins [get_full_name $pin] $pin
  }
}
if {![dict size $tree_pins]} {
  error "no pin carries a clock in mode $mode"
}

# Every register and SRAM clock pin must be in the network, or the search
# missed part of a tree.
set srams [get_cells -hierarchical -quiet -filter "ref_name == $sram_master"]
set sram_pins [get_pins -quiet -of_objects $srams -filter "name == A_CLK || name == A_BIST_CLK"]
if {![llength $sram_pins]} {
  error "no SRAM clock pin in $top"
}
set sinks [concat [all_registers -edge_triggered -clock_pins] $sram_pins]
set unclocked [lmap pin $sinks {
  expr {[dict exists $tree_pins [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
}]
if {[llength $unclocked]} {
  error "[llength $unclocked] register or SRAM clock pins carry no clock in mode $mode, such as [lrange $unclocked 0 2]"
}
puts [format "clock slew: %d pins in the clock network of %s, %d of them on %d SRAMs" \
  [dict size $tree_pins] [join [lmap clock [all_clocks] {get_name $clock}] " and "] \
  [llength $sram_pins] [llength $srams]]

# slew
# The larger of the late rise and fall slews at each pin. A pin without a slew
# has no arrival of its clock and fails the check.
set out [open $report_file w]
puts $out "# mode corner pin slew"
set worst 0.0
set worst_pin ""
set sram_worst 0.0
set sram_worst_pin ""
set over 0
set no_slew {}
dict for {name pin} $tree_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 0.0} {
    lappend no_slew $name
    continue
  }
  puts $out "$mode $corner $name $slew"
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {[string match */A_*CLK $name] && $slew > $sram_worst} {
    set sram_worst $slew
    set sram_worst_pin $name
  }
  if {$slew > $slew_limit} {
    incr over
  }
}
close $out

if {[llength $no_slew]} {
  puts "FAIL clock slew $top $mode $corner: [llength $no_slew] pins have no slew, such as [lrange $no_slew 0 2]"
  incr failed
} else {
  set verdict [expr {$over ? "FAIL" : "PASS"}]
  puts [format "%s clock slew %s %s %s: %d pins, worst %.3f ns at %s, SRAM clock pins %.3f ns at %s, %d over %.3f ns" \
    $verdict $top $mode $corner [dict size $tree_pins] $worst $worst_pin $sram_worst $sram_worst_pin $over $slew_limit]
  incr failed [expr {$over > 0}]
}

finish "clock slew $top $mode $corner" $failed

source [file join $::env(ECO_FLOW) load.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
set report_file $::env(ECO_TIMING_REPORT)
set modes [expr {[info exists ::env(ECO_TIMING_MODES)] ? $::env(ECO_TIMING_MODES) : {func shift capture}}]

foreach file [list $::env(ECO_TIMING_DB) $::env(ECO_TIMING_DEF) $::env(ECO_WIRING)] {
  if {![file readable $file]} {
    error "eco timing: cannot read $file"
  }
}
read_db $::env(ECO_TIMING_DB)
set block [ord::get_db_block]
read_corner_parasitics $::env(ECO_TIMING_DEF) $::env(ECO_TIMING_PREFIX)

# pins of the nets that the change or the router touched
set handle [open $::env(ECO_WIRING)]
set net_names {}
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || ![llength $line]} continue
  if {[llength $line] != 6 || [lindex $line 1] ni {changed other}} {
    error "eco timing: cannot read '$line' in $::env(ECO_WIRING)"
  }
  lappend net_names [lindex [split $line] 0]
}
close $handle
if {![llength $net_names]} {
  error "eco timing: $::env(ECO_WIRING) lists no net"
}

set pins {}
set absent {}
foreach name $net_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend absent $name
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "eco timing: [llength $net_names] nets, [llength $pins] load pins, absent here: [expr {[llength $absent] ? [join $absent {, }] : {none}}]"

# Worst setup and hold through each pin, one line a mode, corner and check.
# A pin that no path crosses (a tie net, a pin held by case analysis) is
# listed as untimed.
set report [open $report_file w]
set timed 0
foreach mode $modes {
  read_mode $mode
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
          close $report
          error "eco timing: the timer has no pin $name"
        }
        set paths [find_timing_paths -through $pin -path_delay $side -scenes $corner -group_path_count 1 \
          -endpoint_path_count 1 -sort_by_slack]
        set plain [string map {\\ {}} $name]
        if {![llength $paths]} {
          puts $report [format "%s %s %s %s untimed" $mode $corner $check $plain]
          continue
        }
        set path [lindex $paths 0]
        foreach other $paths {
          if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
          }
        }
        puts $report [format "%s %s %s %s %.3f %s %s" $mode $corner $check $plain [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        incr timed
      }
    }
  }
}
close $report
puts "eco timing: $timed slacks of [expr {[llength $pins] * [llength $modes] * 4}] in $report_file"
if {!$timed} {
  error "eco timing: no path through the changed nets is timed"
}

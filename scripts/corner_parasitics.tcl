set extract_script [file join [file dirname [file normalize [info script]]] extract_rc.tcl]

# Extracts a routed DEF as sign-off does, in a session of its own, and reads its
# fast and slow copies for their corners. The nominal copy stays in PREFIX.spef.
proc read_corner_parasitics {def prefix} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_LEFS) $::extract_lefs
  set ::env(EXTRACT_RULES) $::platform/rcx_patterns.rules
  set ::env(EXTRACT_PREFIX) $prefix
  set start [clock seconds]
  if {[catch {exec {*}$::env(EXTRACT_RUN) $::extract_script > $prefix.extract.log 2>@1}]} {
    error "extraction of $def failed, see $prefix.extract.log"
  }
  foreach corner {slow fast} {
    if {![file exists $prefix.$corner.spef]} {
      error "extraction of $def wrote no $prefix.$corner.spef"
    }
    read_spef -corner $corner $prefix.$corner.spef
  }
  puts "parasitics: $def extracted in [expr {[clock seconds] - $start}] s, $prefix.slow.spef and $prefix.fast.spef read"
}

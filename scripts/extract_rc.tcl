set def_file $::env(EXTRACT_DEF)
set lef_files $::env(EXTRACT_LEFS)
set rules_file $::env(EXTRACT_RULES)
set prefix $::env(EXTRACT_PREFIX)

foreach file [concat $lef_files [list $def_file $rules_file]] {
  if {![file readable $file]} {
    error "extract: cannot read $file"
  }
}

# layout
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  error "extract: $def_file has no routed signal net"
}

# cut resistances
# These are the technology LEF's own values in ohms. The platform's setRC.tcl
# gives the vias a tenth of them, and sign-off extracts with the LEF's.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {name ohms} $cut_resistance {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "extract: the technology has no cut layer $name"
  }
  $layer setResistance $ohms
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $prefix.spef
puts "extract: $routed routed signal nets of [$block getName] in $prefix.spef"

# corner copies
# Sign-off scales every capacitance by the unit of its corner's file: 0.88 at
# the fast corner and 1.12 at the slow one, resistance unchanged.
foreach {corner unit} {fast 0.88 slow 1.12} {
  set source [open $prefix.spef]
  set target [open $prefix.$corner.spef w]
  set found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $line]} {
      puts $target "*C_UNIT $unit PF"
      set found 1
      break
    }
    puts $target $line
  }
  if {!$found} {
    close $source
    close $target
    file delete $prefix.$corner.spef
    error "extract: no *C_UNIT 1 PF line in the header of $prefix.spef"
  }
  fcopy $source $target
  close $source
  close $target
  puts "extract: $corner copy with *C_UNIT $unit PF in $prefix.$corner.spef"
}

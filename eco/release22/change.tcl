# kind 3 only for a target whose first byte is not 0xFF
# The solicitation bit's functional loads move to
#   stage1_solicit & ~&stage1_target[63:56]
# built from spares: four NAND2 on pairs of target bits, two NOR2 for the halves
# and an AOI21 whose third input is the inverted solicitation bit. The
# registers have no inverted output, so an inverter makes it. The scan input
# of the next flip-flop in the chain stays on the register's own net.
set solicit_register [eco_register u_key_extract.stage1_solicit]
set solicit [eco_pin_net $solicit_register Q]
set target_registers {}
foreach bit {56 57 58 59 60 61 62 63} {
  lappend target_registers [eco_register "u_key_extract.stage1_target\[$bit\]"]
}

# functional and scan loads of the solicitation bit
set functional {}
set scan {}
foreach load [eco_loads $solicit] {
  lassign $load inst pin
  if {$pin eq "SCD" || [string match scan_lockup_* $inst]} {
    lappend scan $load
  } else {
    lappend functional $load
  }
}
if {![llength $functional] || ![llength $scan]} {
  error "eco: $solicit has [llength $functional] functional and [llength $scan] scan loads"
}
puts "eco: $solicit has [llength $functional] functional loads ([join [lmap load $functional {join $load /}] {, }]) and scan load [join [lmap load $scan {join $load /}] {, }]"

# all ones in pairs, then halves
set pairs {}
foreach {low high} {0 1 2 3 4 5 6 7} {
  set first [lindex $target_registers $low]
  set second [lindex $target_registers $high]
  set gate [eco_nearest_spare nand2_1 [list $first $second]]
  eco_connect $gate A [eco_pin_net $first Q]
  eco_connect $gate B [eco_pin_net $second Q]
  eco_connect $gate Y [eco_create_net stage1_target_pair_[expr {$low / 2}]_n]
  lappend pairs $gate
}
set halves {}
foreach {low high} {0 1 2 3} {
  set gate [eco_nearest_spare nor2_1 [list [lindex $pairs $low] [lindex $pairs $high]]]
  eco_connect $gate A [eco_pin_net [lindex $pairs $low] Y]
  eco_connect $gate B [eco_pin_net [lindex $pairs $high] Y]
  eco_connect $gate Y [eco_create_net stage1_target_half_[expr {$low / 2}]]
  lappend halves $gate
}

# inverted solicitation bit
set inverter [eco_nearest_spare inv_1 [list $solicit_register]]
eco_connect $inverter A $solicit
eco_connect $inverter Y [eco_create_net stage1_solicit_n]

# the checked bit takes the functional loads
set load_cells [lsort -unique [lmap load $functional {lindex $load 0}]]
set final [eco_nearest_spare a21oi_1 [concat $halves [list $inverter] $load_cells]]
eco_connect $final A1 [eco_pin_net [lindex $halves 0] Y]
eco_connect $final A2 [eco_pin_net [lindex $halves 1] Y]
eco_connect $final B1 stage1_solicit_n
eco_connect $final Y [eco_create_net stage1_solicit_checked]
foreach load $functional {
  lassign $load inst pin
  eco_connect $inst $pin stage1_solicit_checked
}

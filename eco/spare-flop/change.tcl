# chains, walked from their scan inputs
set chains [dict create]
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    dict set chains [$bterm getName] [eco_chain [$bterm getName]]
  }
}

# spare gate with a flop nearest the middle of a chain
set best_distance inf
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_g\\d\\d_gate\$" [$inst getName]]} continue
  foreach flop [eco_gated_flops [$inst getName]] {
    dict for {port flops} $chains {
      set middle [lindex $flops [expr {[llength $flops] / 2}]]
      set distance [eco_distance $flop $middle]
      if {$distance < $best_distance} {
        lassign [list $distance [$inst getName] $flop $port] best_distance spare_gate spare_flop chain_port
      }
    }
  }
}
if {![info exists spare_gate]} {
  error "eco: no spare gate clocks a flop"
}
puts [format "eco: spare gate %s, flop %s %.1f um from the middle of the chain from %s" \
  $spare_gate $spare_flop $best_distance $chain_port]

# chain neighbours nearest the spare flop
# Only a direct link, the previous flop's Q on the next flop's SCD, is taken,
# so that no hold buffer of the link is left in front of the spare flop.
set best_distance inf
set flops [dict get $chains $chain_port]
foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
  set link [eco_pin_net $first Q]
  if {[eco_pin_net $second SCD] ne $link} continue
  set distance [expr {[eco_distance $first $spare_flop] + [eco_distance $second $spare_flop]}]
  if {$distance < $best_distance} {
    lassign [list $distance $first $second $link] best_distance previous_flop next_flop link_net
  }
}
if {![info exists previous_flop]} {
  error "eco: the chain from $chain_port has no direct link"
}
puts [format "eco: link %s from %s to %s, %.1f um through the spare flop" $link_net $previous_flop $next_flop \
  $best_distance]

# enable of the previous flop's clock gate
# The spare gate then opens whenever that flop loads, and the spare flop, on
# the same D, holds a copy of it in mission mode.
set clock_net [eco_pin_net $previous_flop CLK]
while {1} {
  set clock_driver [eco_driver $clock_net]
  set master [[[eco_inst $clock_driver] getMaster] getName]
  if {[string match sg13g2_*lgcp_* $master]} break
  if {![regexp {^sg13g2_(buf|inv)_} $master]} {
    error "eco: the clock of $previous_flop reaches $clock_driver ($master) before any clock gate"
  }
  set clock_net [eco_pin_net $clock_driver A]
}
set enable_net [eco_pin_net $clock_driver GATE]
if {[string match sg13g2_tie* [[[eco_inst [eco_driver $enable_net]] getMaster] getName]]} {
  error "eco: the enable $enable_net of $clock_driver is tied"
}
puts [format "eco: enable %s of %s, which clocks %s, %.1f um from %s" $enable_net $clock_driver $previous_flop \
  [eco_distance $clock_driver $spare_gate] $spare_gate]

eco_connect $spare_gate GATE $enable_net

# spare flop into the chain
# D and RESET_B follow the previous flop, so that no input of the used flop is
# left on a tie net. D must differ from the link, or a scan enable left low
# would go unseen in shift.
eco_cut $next_flop SCD
eco_connect $spare_flop SCD $link_net
eco_connect $spare_flop D [eco_pin_net $previous_flop D]
eco_connect $spare_flop SCE [eco_pin_net $previous_flop SCE]
eco_connect $spare_flop RESET_B [eco_pin_net $previous_flop RESET_B]
eco_connect $spare_flop Q [eco_create_net spare_flop_scan]
eco_connect $next_flop SCD spare_flop_scan
eco_scan_insert $spare_flop $previous_flop

source [file join [file dirname [info script]] load.tcl]
read_db $build/floorplan.odb
run_hook pdn_start

# supply nets
# The SRAM periphery (VDD!) and array (VDDARRAY!) both run from the core supply.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the supply pins of the slice. The first and the last
# strap are VDD, each strap_edge from its edge of the slice.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch [expr {2 * $strap_step}] \
  -spacing [expr {$strap_step - $strap_width}] -offset $strap_edge \
  -starts_with POWER
# Vias from the rails up to TopMetal1 are cut to a few columns, because a stack as
# wide as the strap closes Metal2 and Metal4 under it for routing.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 8

# sram grid
# Metal5 straps cross the Metal4 supply pins of each SRAM and join the TopMetal1
# straps above. VDD! pins cover only the 39 um next to the pin edge, and the
# strap pitch leaves at least one VDD strap over them in either orientation.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
run_hook pdn_end
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb

# outline for the top
# The top places four slices from this note: outline, the x range of the pins on
# the south edge and the x centres of the TopMetal1 supply straps.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_xs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      set centre [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      dict set straps [format %.3f $centre] [$net getName]
    }
  }
}
set note [open $build/OUTLINE w]
puts $note [format "width_um %.3f" [ord::dbu_to_microns [$die dx]]]
puts $note [format "height_um %.3f" [ord::dbu_to_microns [$die dy]]]
puts $note [format "pins_x_um %.3f %.3f" [ord::dbu_to_microns [tcl::mathfunc::min {*}$pin_xs]] \
  [ord::dbu_to_microns [tcl::mathfunc::max {*}$pin_xs]]]
puts $note [format "strap_width_um %.3f" $strap_width]
foreach centre [lsort -real [dict keys $straps]] {
  puts $note "strap_x_um $centre [dict get $straps $centre]"
}
close $note

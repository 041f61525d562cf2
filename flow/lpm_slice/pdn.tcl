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

source [file join [file dirname [info script]] settings.tcl]
set runs [expr {[info exists ::env(SLICE_IMAGES)] ? $::env(SLICE_IMAGES) : "runs"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/grt.def
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# placement
gui::fit
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Instances/*" visible true
save_image -area $area -width 1000 $runs/$::design-place.png

# congestion
# The DEF holds no routes, so the router runs again here with the same layers and
# adjustments before the map is drawn.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1000 $runs/$::design-congestion.png

set design lpm_slice
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(SLICE_BUILD)
set threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

# kit
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
set kit_copy $::env(SLICE_KIT)
set liberty(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_copy/${sram_master}_slow_1p08V_125C.lib]
set liberty(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_copy/${sram_master}_fast_1p32V_m55C.lib]
set site CoreSite
set dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# floorplan
# The width gives 62% utilization with the placed netlist and is set again at RTL
# freeze. It stays a multiple of 2.4 um, so that it lies on the site grid and the
# supply strap step below stays on the manufacturing grid.
set die_width 1502.4
set die_height 937.44
set core_bottom 3.78
set row_count 246
set sram_left 2.88
set sram_bottom 5.0
set channel_height 80.0
set pair_gap 2.0
set sram_halo 5.0
set target_utilization 62.0

# bank cells kept in the pin channel of their pair
set bank_pattern {memory\[%d\].bank.*}
set read_register_pattern {memory\[%d\].bank.read_data\[%d\]*}

# pins
set pin_layer Metal4
set pin_size {0.28 1.0}
set pin_order {key_* res_* clk rst_n upd_* stat_* bist_* test_mode scan_en scan_in* scan_out*}
set pin_margin 12.0

# routing layers
set signal_layers Metal1-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
# TopMetal1 straps alternate VDD and VSS at a fixed step and end on VDD at both
# edges, so the pattern is its own mirror image. The top adds a VSS strap in the
# 30 um channel between west and east slices, which keeps one global step.
set slice_channel 30.0
set strap_pairs 20
set strap_step [expr {($die_width + $slice_channel) / (2 * $strap_pairs)}]
set strap_edge [expr {$strap_step - $slice_channel / 2}]
# Straps of 12 um at this step cover 31% of TopMetal1, above its minimum density
# of 25% in any 200 um window.
set strap_width 12.0
set rail_width 0.44
set sram_strap_width 4.0
set sram_strap_pitch 20.0

# placement
set place_density 0.70
set setup_margin 0.0

# global route
set hold_margin 0.1
set layer_adjustment {Metal1 0.5 Metal2 0.15 Metal3 0.15 Metal4 0.15 Metal5 0.15}

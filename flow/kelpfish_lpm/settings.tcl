set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(TOP_BUILD)
set slice_lef $::env(SLICE_LEF)
set threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

# libraries
set stdcell_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : ""}]

# floorplan
set site CoreSite
set end_strip_width 100.0
set slice_channel 30.0
set spine_height 200.0
set slice_halo 5.0

# supply buses and taps
# North and south margins hold two 8 um TopMetal2 buses 5 um apart, the 5 um gap
# to the straps that stop short of the inner bus, and a 4 um via landing.
set bus_width 8.0
set bus_gap 5.0
set bus_landing 4.0
set bus_margin [expr {2 * $bus_width + 2 * $bus_gap + $bus_landing + 1.0}]
set taps_per_edge 5

# pins
set pin_layer_horizontal Metal3
set south_pin_layers {Metal2 Metal4}

# power grid
set followpin_width 0.44
set stack_columns 4

# routing
set signal_layers Metal1-Metal5

# scan
set scan_enable_port scan_en
set scan_mask_port test_mode
set scan_in_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}
set scan_out_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
# The first stage of every synchronizer wrapper is the register named first.
set scan_sync_first {*.first*}

# placement
set place_density 0.55
set dont_use_cells {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

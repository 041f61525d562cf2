set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top_name $::env(TOP_NAME)
set slice_name $::env(SLICE_NAME)
set build $::env(TOP_BUILD)
set slice_lef $::env(SLICE_LEF)
set threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

# libraries
# The slices are timed by their views, one a corner, once they exist.
set slice_build $::env(SLICE_BUILD)
set liberty(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $slice_build/${slice_name}_slow.lib]
set liberty(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $slice_build/${slice_name}_fast.lib]
set liberty(typ) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $slice_build/${slice_name}_typ.lib]

# floorplan
set site CoreSite
# The die keeps its 1.4:1 outline within 7 mm2 in both products, and the end
# strips share the width that the slices leave equally, west and east.
set die_width 3129.12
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

# clock pin buffers
set clock_pin_ports {clk ring_clk}
set clock_pin_rows 2
set clock_pin_buffer sg13g2_buf_16

# power grid
set followpin_width 0.44
# The extra VDD straps of the end strips keep over 5 um from the straps of the
# step on either side, as TopMetal2 requires beside lines wider than 5 um.
set strip_strap_width 6.0
set stack_columns 4

# routing
set signal_layers Metal1-Metal5

# scan
set scan_enable_port scan_en
set scan_mask_port test_mode
set scan_in_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}
set scan_out_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
# Every stage of a synchronizer wrapper ahead of its last is a register named
# first.
set scan_sync_first {*.first*}

# placement
set place_density 0.55
set dont_use_cells {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# spare cells
# The top's setup slack of over 1.2 ns lets an added gate reach about 550 um,
# so clusters stand about 300 um apart over the spine and the end strips'
# logic. The ring station gets a cluster of its own, whose flops are on the
# ring clock, so that a change on the ring side needs no new crossing.
set spare_prefix spare
# Global placement leaves some ring registers in the centre channel, where
# legalization moves them out, so no cluster is anchored there.
set spare_blockage_keepouts 1
set spare_pitch 300.0
set spare_tile_registers 4
set spare_mix {
  sg13g2_sdfrbp_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_mux2_1 1
  sg13g2_xor2_1 1 sg13g2_inv_1 2 sg13g2_buf_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
}
set spare_mouth_mix $spare_mix
set spare_tie_fanout 8
set spare_clock {port clk}
set spare_gate_limit 16
set spare_domain_clusters {
  {ring u_ring_node.* u_clock_reset.u_ring_clock_mux.* {
    sg13g2_sdfrbp_1 4 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_mux2_1 1 sg13g2_inv_1 1 sg13g2_dlygate4sd3_1 1
  }}
}
# An ECO gate adds about 0.3 ns at the slow corner 100 um from its register
# and 0.5 ns at 200 um, so a register with a setup slack of s ns can take a
# spare within (s - 0.1) / 0.002 um.
set spare_reach_base 0.1
set spare_reach_slope 0.002
# Legalization moves the centre of a cluster up to about 20 um off its anchor.
set spare_place_tolerance 20.0

# timing repair
# Setup repair keeps 0.2 ns in hand for the wires that sign-off reads about 11%
# above the flow's extraction. Hold repair keeps 0.05 ns at every end.
set setup_margin 1.2
set hold_margin 0.05
# The chip drives the inputs from its own registers with no minimum delay, and
# the header registers sit behind two clock gates, about 0.2 ns after the mean
# arrival that the input budgets count from. Every input port therefore keeps
# a hold margin of its own in every mode, from the smallest delay cell ahead of
# the register that it reaches.
# The flat check's reference register can lie in a slice, up to 0.055 ns
# from the top's own, so the top keeps 0.13 ns for the check's 0.075 ns.
set input_hold_margin 0.13
set test_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# The reset paths of the test modes are repaired under the capture constraints.
set capture_sdc [file join [file dirname $::env(TOP_SDC)] capture.sdc]
# The hold stage times the routed top on the sign-off extraction in every mode,
# and repairs and routes again at most this often.
set hold_modes {func shift capture}
set hold_rounds 3
# Up to five rounds ahead of those grow the drivers of clock pins whose slew
# at slow is above this aim, 10 ps inside the clock-path limit.
set clock_slew_aim 0.19
set clock_rounds 5
# Setup that the stage may spend below the margin. The spare reach of the
# level's cluster grid still holds there (Reach and clusters).
set setup_allowance 0.1
set clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# clock tree
# The clock gates, the ring clock mux and the reset synchronizers stand in two
# spine rows just above the channel mouth, where the clock and the resets arrive
# from the south pins. Leaves drive at most eight sinks, the fanout limit of the
# IHP Liberty. The skew bound leaves room within the 0.7 ns over both levels for
# the 0.16 ns that a slice spreads its own sinks.
set clock_gate_order {u_header_gate {g_slice_gate[0]} {g_slice_gate[2]} u_ring_clock_mux {g_slice_gate[3]} {g_slice_gate[1]} u_collect_gate}
set clock_gate_spacing 4.8
set reset_sync_order {u_core_reset u_crossing_core_reset u_core_reset_ring u_ring_reset u_crossing_ring_reset}
set cts_cluster_size 8
set cts_cluster_diameter 100.0
set cts_max_skew 0.25
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_ndr half
# The builder aims below the 0.2 ns clock-path limit by the 1.12 of the slow
# extraction and a margin.
set cts_max_slew 0.17
set slice_arrivals $slice_build/final.arrivals.rpt
# Delay ahead of the slice clock pins, added on the global routes. One
# sg13g2_buf_2 there adds about 0.18 ns at the slow corner. The global routes
# read the spine's clock branches about 0.2 ns later than extraction does, so a
# buffer goes in only where a whole buffer's delay is missing. On the extracted
# routes a slice gets more while its earliest register is ahead of the top's
# earliest by more than the tolerance.
set slice_clock_buffer sg13g2_buf_2
set slice_clock_step 0.18
set slice_clock_rounds 8
set slice_clock_tolerance 0.03

# global route
set layer_adjustment {Metal1 0.5 Metal2 0.15 Metal3 0.15 Metal4 0.15 Metal5 0.15}

# antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# decap cells
# Capacitance of each cell in pF, from an AC simulation of the kit's transistor
# netlists at 1.2 V and the typical corner (make decap-capacitance). The target
# is four times the capacitance that the top's own cells switch in a cycle at
# full load (make decap-target).
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target [dict get {kelpfish_lpm 330.0 kelpfish_lpm8 280.0} $top_name]

# detailed route
set route_drc_iterations 64

# extraction
set extract_lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $slice_lef]

# fill
# Filler cells only, after routing. A decap is clean beside every cell of the
# kit, but a decap placed after routing without regard to the wires can sit on
# the router's Metal1, so the decaps are placed and locked before the router
# runs (decap cells).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

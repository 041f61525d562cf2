set design $::env(SLICE_NAME)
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
# Each product's outline was fixed at its RTL freeze, with the frozen netlist
# placed at 62% of the free rows. The height follows the SRAM column. The width
# stays a multiple of 2.4 um, so that it lies on the site grid and the supply
# strap step below stays on the manufacturing grid.
set die_width [dict get {lpm_slice 1365.6 lpm_slice8 1113.6} $design]
set core_bottom 3.78
set row_count 258
set die_height [expr {$core_bottom + $row_count * 3.78 + 3.78}]
set target_utilization 62.0

# sram column
# The column stands at the outer corner, away from the spine-facing edge. The
# rows left below it, next to the pins, take buffers and fill only.
set sram_left 2.88
# The gap leaves the top rail of the last full row below the column clear of the
# halo, because the grid puts no vias into the halo and that rail would then be
# fed from its east end only.
set sram_top_gap 4.4
set channel_height 80.0
set pair_gap 2.0
set sram_halo 5.0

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
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# placement
set place_density 0.70

# spare cells
# Clusters stand about 150 um apart over the logic, so that a gate which a
# metal-only change adds is within the reach that the slack allows, and at the
# mouth, middle and far end of each pin channel. The mouths hold more delay
# cells for hold on the SRAM inputs.
set spare_prefix spare
set spare_pitch 150.0
set spare_tile_registers 4
set spare_mix {
  sg13g2_sdfrbp_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_mux2_1 1
  sg13g2_xor2_1 1 sg13g2_inv_1 2 sg13g2_buf_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
}
set spare_mouth_mix [dict replace $spare_mix sg13g2_dlygate4sd3_1 3]
set spare_tie_fanout 8
set spare_clock {port clk}
# Spare flops take no clock until a change uses them. Each spare clock gate
# costs about 2 uW when closed, so neighbouring clusters share one.
set spare_gate_limit 8
# An ECO gate adds about 0.3 ns at the slow corner 100 um from its register
# and 0.5 ns at 200 um, so a register with a setup slack of s ns can take a
# spare within (s - 0.1) / 0.002 um.
set spare_reach_base 0.1
set spare_reach_slope 0.002
# Legalization moves the centre of a cluster up to about 20 um off its anchor.
set spare_place_tolerance 20.0

# timing repair
# Sign-off times the slow corner with wires about 11% above the nominal
# extraction that the flow uses, which cost 0.17 ns of setup on the SRAM address
# path. Setup repair keeps 0.2 ns in hand for it.
set setup_margin 0.2
# Hold repair keeps 0.1 ns in hand at every end, because the SRAM inputs need
# about 1 ns of hold at the slow corner and missed by up to 0.06 ns between the
# placement estimate and extraction.
set hold_margin 0.1
# The hold stage times the routed slice on the sign-off extraction in the modes
# whose hold the flow repairs, and repairs and routes again at most this often.
set hold_modes {func shift}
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
# Leaves drive at most eight sinks, the fanout limit of the IHP Liberty. The skew
# bound keeps the slice well inside its share of the block's 0.7 ns.
set cts_cluster_size 8
set cts_cluster_diameter 100.0
set cts_max_skew 0.15
# The tree builder puts a root buffer on every gated clock net too, so the roots
# are sized by their load like the rest of the tree. With sg13g2_buf_16 as the
# only root cell, each of some 470 gated nets took one, and the buffers drew 2.7
# times the power of the clock pins that they drive.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_ndr half
# The builder aims below the 0.2 ns clock-path limit by the 1.12 of the slow
# extraction and a margin. A spare gate's branch runs the length of a pin
# channel (750 um), which the builder left unbuffered at 0.38 ns of slew
# without a distance between the cells of the tree.
set cts_max_slew 0.17
set cts_buffer_distance 400.0
set sram_clock_pins {A_CLK A_BIST_CLK}

# global route
set layer_adjustment {Metal1 0.5 Metal2 0.15 Metal3 0.15 Metal4 0.15 Metal5 0.15}

# antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# decap cells
# Capacitance of each cell in pF, from an AC simulation of the kit's transistor
# netlists at 1.2 V and the typical corner (make decap-capacitance).
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
# Four times the capacitance that the busiest copy switches in a cycle at full
# load (make decap-target), which leaves over half of the free row area for
# diodes and hold repair.
set decap_target [dict get {lpm_slice 300.0 lpm_slice8 170.0} $design]

# detailed route
set route_threads 8
set route_drc_iterations 64

# extraction
set extract_lefs [list $tech_lef $cell_lef $sram_lef]

# fill
# Filler cells only, after routing. A decap is clean beside every cell of the
# kit, but a decap placed after routing without regard to the wires can sit on
# the router's Metal1, so the decaps are placed and locked before the router
# runs (decap cells).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
lpm_slice-1-read-path,lpm_slice,83f375b,place,-0.131,-0.772,,,,499548,"intermediate RTL at 1339.2 um; read registers fixed at DOUT and A_DOUT limit corrected, from -0.903 ns"
lpm_slice-2-channels,lpm_slice,83f375b,grt,0.362,0.000,-0.337,0,,469315,bank module kept in place; flat synthesis gave -0.627 ns and 3065 congestion markers
lpm_slice-3-width,lpm_slice,83f375b,grt,0.362,0.000,-0.337,0,,469315,width 1502.4 um for 61.6% utilization; 1339.2 um gave 77.3%
lpm_slice-4-grid,lpm_slice,83f375b,grt,0.376,0.000,-0.369,0,,471007,"TopMetal1 step 38.31 um gave a worst drop of 3.7 mV on VSS at 64 mW typical, against 25.5 mV at 76.62 um"
lpm_slice-r8,lpm_slice,83f375b,grt,0.376,0.000,-0.369,0,,471007,no overflow in the pin channels; SRAM input hold -0.153 ns fast and -0.369 ns slow; 38 delay cells ahead of SRAM inputs
lpm_slice-5-outline,lpm_slice,52cc812,grt,-0.157,-0.305,-0.128,926,,492582,slice 1449.6 x 982.8 um for a 1.4:1 die of 6.99 mm2; soft blockage below the SRAM column took the markers from 3967 to 926
lpm_slice-6-clock-tree,lpm_slice,52cc812,grt,0.386,0.000,0.100,1,,478381,"channel fences removed before the tree; skew at global route 0.563 to 0.193 ns, markers 926 to 1"
lpm_slice-7-route,lpm_slice,52cc812,final,0.237,0.000,0.102,,0,478891,"routed on Metal1-Metal5, 0 antenna violations; insertion 1.284 ns, skew 0.157 ns slow; setup margin 0.2 ns; equivalent to RTL"
lpm_slice-8-gate,lpm_slice,52cc812,final,0.237,0.000,0.102,,0,478891,flow gate passes; a misspelled port in a scratch SDC fails flow_sdc_lpm_slice
lpm_slice-9-signoff,lpm_slice,52cc812,final,0.025,0.000,0.086,,0,478891,"sign-off slack, electrical, clocks, placement, routing, antenna all pass; scan_out buffers added after the first run"
kelpfish_lpm-1-grid,kelpfish_lpm,e0e0dad,place,1.618,0.000,,,,486588,"straps drawn from bus to bus: worst VDD drop 28.8 mV at a clock gate without tree, 1.3 mV mean, from 1380 mV with pieces abutting at the core edge"
kelpfish_lpm-2-place,kelpfish_lpm,e0e0dad,place,1.632,0.000,,,,502856,"slice slow view and final abstract; die 3129.12 x 2233.98 um; 4 chains of 1304 to 1305 flops, 3 lockup latches"
kelpfish_lpm-3-clock-tree,kelpfish_lpm,,final,1.499,0.000,0.105,,0,521636,"gates at the root; one buffer ahead of each slice clock pin; flat skew 0.267 ns slow and 0.114 fast, from 0.512 and 0.342 estimated at global route without buffers"
kelpfish_lpm-4-route,kelpfish_lpm,,final,1.499,0.000,0.105,0,0,521636,"1188 slice-edge diodes; 2 congestion markers, none in the centre channel; synchronizers at the root and capture-mode repair took capture from -1.312 to +2.735 ns; equivalent to RTL"
kelpfish_lpm-5-strip-straps,kelpfish_lpm,,final,1.499,0.000,0.105,0,0,521636,"extra 6 um VDD straps in the end strips: worst top-cell drop 10.1 to 7.4 mV with slice power lumped at the slice pins (11.0 and 12.9 mV there)"
kelpfish_lpm-6-signoff,kelpfish_lpm,,final,1.266,0.000,0.094,,0,521636,"slack, electrical, clocks, placement, routing, antenna, grid pass; electrical and capture recovery failed in the first two runs"
lpm_slice-10-signoff,lpm_slice,80b3906,final,0.187,0.000,0.081,0,0,456285,"full sign-off PASS (DRC, LVS, coverage 99.6/98.7%, gate-level, mutants); 515 inferred clock gates; outline 1365.6 x 982.8 um at 62.3%"
power-1,kelpfish_lpm,80b3906,final,,,,,,,"idle 12.0% (limit 15%), quarter 42.9% (limit 40%) of 50.16 mW full load; from 23.0% and 55.8% on the first layout"
ir-1,kelpfish_lpm,80b3906,final,,,,,,,"flat worst 13.08 mV (1.090%) at 1.25 times full load, VDD, slice 0; slice 0.553%, top 0.372% at full load"
own-checks-2,kelpfish_lpm,80b3906,final,0.307,0.000,0.002,,0,,"flat clock 2.916 ns insertion, 0.480 ns skew (func slow); flat hold 0.002 ns in shift and capture at the ring inputs; 12 chains shift; no unknown output after reset; TopMetal2 spacing and floorplan pass"
kelpfish_lpm-7-signoff,kelpfish_lpm,7c8a3ee,final,0.586,0.000,0.013,0,0,507930,"full sign-off PASS after three runs: GDS merge lost slice cells (LVS), crossings listed, supply pins put on grid (DRC)"
power-2,kelpfish_lpm,35fb0cc,final,,,,,,,"quarter 35.4%, idle 5.1% of 44.73 mW full load after the second gating redesign, from 42.9% and 12.0%; breakdown of the frozen layouts by unit, kind and gate"
kelpfish_lpm-8-hold-antenna,kelpfish_lpm,8ad0885,final,0.585,0.000,0.090,,,,"test-mode hold at the ring inputs 0.013 to 0.101 ns at sign-off (fast) with 15 delay cells placed on the extracted routes; strict antenna deck clean on both levels, 100 gates above 220 without the slice-edge diodes"
lpm_slice-11-signoff,lpm_slice,45a45eb,final,0.113,0.000,0.077,0,0,462921,"full sign-off PASS on a clean checkout after the second gating redesign"
own-checks-3,kelpfish_lpm,d21331e,final,0.257,0.000,0.028,,0,,"quarter 35.7%, idle 5.3%; flat insertion 3.196 ns, skew 0.441 ns; flat hold 0.028 ns fast; IR 0.927% at 1.25x; 12 chains shift; antenna deck clean on the top"
kelpfish_lpm-10-clock-balance,kelpfish_lpm,09dcfed,final,1.125,0.000,0.050,,,,"one more buffer ahead of each slice clock pin on the extracted routes; flat skew 0.707 to 0.542 ns at slow, 0.284 to 0.219 ns at fast"
own-checks-4,kelpfish_lpm,71dc5db,final,0.257,0.000,0.038,,0,,"clean build; quarter 35.3%, idle 5.1%; flat insertion 3.587 ns, skew 0.542 ns; ring_clk 1.760 ns; IR 0.928% at 1.25x; 12 chains shift; SRAM selects; antenna deck clean on both levels"
lpm_slice-12-record,lpm_slice,71dc5db,final,0.113,0.000,0.077,0,0,462921,"signoff --record on the clean build of 71dc5db: PASS, figures unchanged from run 11"
kelpfish_lpm-11-record,kelpfish_lpm,71dc5db,final,1.025,0.000,0.039,0,0,512483,"signoff --record on the clean build of 71dc5db: PASS in one run, LVS and DRC included"
kelpfish_lpm-11-scan-chains,kelpfish_lpm,80e34cb,final,1.551,0.000,0.073,,,,"lockup latches only between clock roots: 2,705 to 1 in the block; scan wire 276.2 to 85.9 mm a slice, 259.4 to 152.9 mm at the top; hold repaired under the shift constraints; top setup margin 1.2 ns"
kelpfish_lpm-12-port-hold,kelpfish_lpm,80e34cb,final,1.551,0.000,0.073,,,,"every input port 0.1 ns hold on the extracted routes in every mode; flat input hold at fast 0.038 to 0.158 ns (func), 0.041 to 0.102 ns (shift, capture)"
lpm_slice-13-record,lpm_slice,aa047e8,final,0.443,0.000,0.087,0,0,435501,"release 1.1: make signoff --record on a clean checkout with an empty build: PASS"
kelpfish_lpm-13-record,kelpfish_lpm,aa047e8,final,1.447,0.000,0.082,0,0,493669,"release 1.1: make signoff --record on a clean checkout with an empty build: PASS in one run, LVS and DRC included"
own-checks-5,kelpfish_lpm,aa047e8,final,0.507,0.000,0.073,,0,,"release 1.1 build; quarter 36.0%, idle 5.8%; flat insertion 2.983 ns, skew 0.350 ns; input hold 0.102 ns; IR 0.741% at 1.25x; 12 chains shift and capture; SRAM selects every cycle; gate-level flat; antenna deck clean"
lpm_slice-14-release,lpm_slice,af88cc4,final,0.443,0.000,0.087,0,0,435501,"release 1.1: signoff --release PASS, record 22 of 22"
kelpfish_lpm-14-release,kelpfish_lpm,af88cc4,final,1.447,0.000,0.082,0,0,493669,"release 1.1: signoff --release PASS in one run, record 23 of 23, levels read the slice record run"
variant-1,lpm_slice8,9eb7ea5,final,0.595,0.000,0.102,0,0,289957,"first layout of the 8-port variant: width 1113.6 um from the first placement (62.1%); signoff 29 groups pass, record not yet; own checks pass"
variant-1,kelpfish_lpm8,9eb7ea5,final,1.633,0.000,0.069,0,0,,"first layout of the 8-port variant: quarter 34.7%, idle 7.0%; flat insertion 3.069 ns, skew 0.389 ns; input hold 0.127 ns; IR 0.553% at 1.25x; 12 chains shift and capture"
own-checks-6,kelpfish_lpm,8be12a8,final,0.507,0.000,0.086,,0,,"release 2.0 build; quarter 36.0%, idle 5.3%; flat insertion 3.015 ns, skew 0.390 ns; input hold 0.093 ns; IR 0.741% at 1.25x; 12 chains shift and capture; SRAM selects every cycle; gate-level flat; antenna deck clean"
own-checks-6,kelpfish_lpm8,8be12a8,final,0.595,0.000,0.044,,0,,"release 2.0 build; quarter 35.2%, idle 7.7%; flat insertion 3.068 ns, skew 0.472 ns; input hold 0.105 ns; IR 0.557% at 1.25x; 12 chains shift and capture; SRAM selects every cycle; gate-level flat; antenna deck clean"
lpm_slice-15-release,lpm_slice,7aad17e,final,0.443,0.000,0.087,0,0,435501,"release 2.0: signoff --release PASS, record 22 of 22; DEF equal to release 1.1"
kelpfish_lpm-15-release,kelpfish_lpm,7aad17e,final,1.582,0.000,0.084,0,0,496189,"release 2.0: signoff --release PASS, record 23 of 23; top synthesized with the slices as black boxes"
lpm_slice8-1-release,lpm_slice8,7aad17e,final,0.444,0.000,0.076,0,0,289957,"release 2.0: signoff --release PASS, record 22 of 22"
kelpfish_lpm8-1-release,kelpfish_lpm8,7aad17e,final,1.279,0.000,0.070,0,0,504133,"release 2.0: signoff --release PASS, record 23 of 23"
spares-1,lpm_slice,11069e6,final,0.414,0.000,0.102,0,0,455413,"spares and decaps; hold no longer repaired on global routes (+0.229 ns with it, +0.503 ns without spares)"
spares-1,lpm_slice8,11069e6,final,0.600,0.000,0.101,0,0,296125,spares and decaps
spares-1,kelpfish_lpm,11069e6,final,1.730,0.000,0.078,0,0,499229,spares and decaps
spares-1,kelpfish_lpm8,11069e6,final,1.501,0.000,0.074,0,0,499709,spares and decaps
decap-drc,lpm_slice,7aad17e,final,,,,0,0,435501,"decaps after routing (2,213 and 14,137) and before (19,985) on the release 2.0 slice: no DRC marker outside the SRAMs in any case"
release-4,lpm_slice,0661c9e,final,0.385,0.000,0.039,0,0,455413,"release 2.1 with spares and decaps: signoff --release PASS"
release-4,kelpfish_lpm,0661c9e,final,1.680,0.000,0.075,0,0,499276,"release 2.1 with spares and decaps: signoff --release PASS"
release-4,lpm_slice8,0661c9e,final,0.456,0.000,0.075,0,0,296125,"release 2.1 with spares and decaps: signoff --release PASS"
release-4,kelpfish_lpm8,0661c9e,final,0.928,0.000,0.085,0,0,499840,"release 2.1 with spares and decaps: signoff --release PASS"
power-3,kelpfish_lpm,0661c9e,final,,,,,,,"full load 45.22 mW against 42.04 mW in release 2.0: clock tree +2.38 mW (slice trunk left at buf_16 with the retune undone, spare branches), spare flop clock pins +0.51 mW, hold and delay cells +0.09 mW, decap leakage +0.04 mW"
target-check-1,kelpfish_lpm,08a500e,rtl,,,,,,,"keys run with solicitations of first target byte 0xFF, single-bit clears and 0x00 at 0-2 tags: passes on 08a500e in both products, fails on release 2.1 key extraction at the three 0xFF headers; 28 of 28 hand mutants of the new condition caught"
own-checks-8,kelpfish_lpm,0c19666,final,0.413,0.000,0.082,0,0,,"release 2.2 build: base and slice DEFs equal release 2.1, every own check of both products on the changed tops passed; spares used 8 of 261 at each top; keys fails on the base top netlist flat at the 0xFF headers"
release22-change,kelpfish_lpm,f8daaa4,final,1.721,0.000,0.082,0,0,,"metal-only change on release 2.1's base: 8 spares, 22 nets changed, 5 other nets rewired, 0 cells added or moved; changed paths func slow setup 3.429 -> 2.393 ns"
release22-change,kelpfish_lpm8,f8daaa4,final,1.408,0.000,0.080,0,0,,"metal-only change on release 2.1's base: 8 spares, 23 nets changed, 9 other nets rewired, 0 cells added or moved; changed paths func slow setup 4.960 -> 3.466 ns"
release-5,lpm_slice,0c19666,final,0.385,0.000,0.039,0,0,455413,"release 2.2, slice equal to release 2.1: signoff --release PASS"
release-5,kelpfish_lpm,0c19666,final,1.680,0.000,0.075,0,0,499276,"release 2.2, metal-only change on release 2.1's top: signoff --release PASS with frozen"
release-5,lpm_slice8,0c19666,final,0.456,0.000,0.075,0,0,296125,"release 2.2, slice equal to release 2.1: signoff --release PASS"
release-5,kelpfish_lpm8,0c19666,final,0.942,0.000,0.084,0,0,499840,"release 2.2, metal-only change on release 2.1's top: signoff --release PASS with frozen"
clock-gating-1,lpm_slice,0974dd2,final,0.176,0.000,0.101,,0,,"smallest gated group 2: 533 leaf gates, 23.309 mW at full load in four slices (tree retune kept); setup under the 0.2 ns margin"
clock-gating-1,lpm_slice,0974dd2,final,0.324,0.000,0.101,,0,,"smallest gated group 4 (kept): 528 leaf gates, 25.011 mW at full load in four slices; DEF equal to the reference build's"
clock-gating-1,lpm_slice,0974dd2,final,0.128,0.000,0.101,,0,,"smallest gated group 8: 524 leaf gates, 24.379 mW at full load in four slices; setup under the 0.2 ns margin"
clock-gating-1,lpm_slice,0974dd2,final,0.375,0.000,0.101,,0,,"smallest gated group 16: 488 leaf gates, 24.526 mW at full load in four slices (tree retune kept); 0.62 mW more than 4 by the matched trade"
clock-gating-1,lpm_slice8,0974dd2,final,0.262,0.000,0.101,,0,,"smallest gated group 2: 369 leaf gates, 17.547 mW at full load in four slices"
clock-gating-1,lpm_slice8,0974dd2,final,0.312,0.000,0.102,,0,,"smallest gated group 4 (kept): 365 leaf gates, 17.492 mW at full load in four slices; DEF equal to the reference build's"
spare-flop-rehearsal,lpm_slice,f1dfe97,final,0.325,0.000,0.098,0,0,,"metal-only rehearsal on a trial slice of the new base: spare_g02_gate on net3036, spare_t07_01_sdfrbp_1_0 stitched into chain 0, 9 nets changed, 0 other nets rewired, 0 cells added or moved; new link hold at fast 0.172 -> 0.098 ns"
release-6,lpm_slice,37242e6,final,0.433,0.000,0.100,0,0,437679,"release 2.3, new base layers: signoff --release PASS; clock slew 0.187 ns"
release-6,kelpfish_lpm,37242e6,final,1.347,0.000,0.051,0,0,505345,"release 2.3, new base layers: signoff --release PASS; 39.51 mW full load; own checks miss clock slew, flat input hold, spare places and decap target"
release-6,lpm_slice8,37242e6,final,0.320,0.000,0.100,0,0,293855,"release 2.3, new base layers: signoff --release PASS; clock slew 0.188 ns"
release-6,kelpfish_lpm8,37242e6,final,0.811,0.000,0.059,0,0,492120,"release 2.3, new base layers: signoff --release PASS; 29.21 mW full load; own checks miss clock slew at the clock pins, spare places and reach"
reset-1-first,kelpfish_lpm,159eae9,final,,,,0,0,,"mended reset RTL, first layout of the top: flat skew 0.837 ns over 0.7 (slice gate 2 lanes behind two midpoint clock buffers); flat setup +0.432, hold +0.052"
reset-1-first,kelpfish_lpm8,159eae9,final,,,,0,0,,"mended reset RTL, first layout of the top: flat skew 0.551 ns, flat setup +0.319, hold +0.056"
reset-1-chain,kelpfish_lpm,8c46275,final,1.707,0.000,0.062,0,0,496625,"hold stage takes a delay-chain buffer out for each midpoint clock buffer: flat skew 0.651 ns"
reset-1-chain,kelpfish_lpm8,8c46275,final,0.960,0.000,0.058,0,0,497198,"hold stage takes a delay-chain buffer out for each midpoint clock buffer: flat skew 0.477 ns"
release-7,lpm_slice,4c024c5,final,0.433,0.000,0.100,0,0,437679,"release 2.4, slice equal to release 2.3's; clock slew 0.181 ns"
release-7,kelpfish_lpm,4c024c5,final,1.707,0.000,0.062,0,0,496625,"release 2.4, reset mends, tops laid out afresh: 39.05 mW full load, flat skew 0.651 ns; own checks miss clock slew at the clock pins and one tree pin, spare places and decap target"
release-7,lpm_slice8,4c024c5,final,0.320,0.000,0.100,0,0,293855,"release 2.4, slice equal to release 2.3's; clock slew 0.188 ns"
release-7,kelpfish_lpm8,4c024c5,final,0.960,0.000,0.058,0,0,497198,"release 2.4, reset mends, tops laid out afresh: 29.28 mW full load, flat skew 0.477 ns; own checks miss clock slew at the clock pins"
reset-2-first,kelpfish_lpm,22b76de,final,,,,0,0,,"snapshot mend, first layout of the top: flat skew 0.744 ns over 0.7 (collect trunk behind a midpoint clock buffer with no chain buffer ahead); flat setup +0.432, hold +0.051"
reset-2-repeaters,kelpfish_lpm,814dcce,final,1.617,0.000,0.051,0,0,499258,"hold stage grows the repeaters behind a midpoint clock buffer where no chain buffer comes out: flat skew 0.603 ns"
reset-2-first,kelpfish_lpm8,22b76de,final,0.972,0.000,0.050,0,0,490759,"snapshot mend, first layout of the top: flat skew 0.682 ns; ring spare cluster 23.4 um from its registers (tolerance 20)"
reset-2-cluster-moved,kelpfish_lpm8,814dcce,final,,,,0,0,,"not kept, uncommitted change on 814dcce: ring spare cluster moved after legalization, place met; flat skew 0.907 ns (slice gate 2 buffered twice), one tree pin over 0.2 ns"
reset-2-gate-beside,kelpfish_lpm8,814dcce,final,,,,0,0,,"not kept, uncommitted change on 814dcce: cluster moved and gate buffers beside their gates; flat skew 0.776 ns, input hold 0.068 ns (shift), three clock pins over 0.2 ns"
release-8,lpm_slice,43a795e,final,0.433,0.000,0.100,0,0,437679,"release 2.5, slice equal to release 2.4's; clock slew 0.181 ns"
release-8,kelpfish_lpm,43a795e,final,1.617,0.000,0.051,0,0,499258,"release 2.5, snapshot mend, tops laid out afresh: 38.78 mW full load, flat skew 0.603 ns; own checks miss clock slew at the clock pins"
release-8,lpm_slice8,43a795e,final,0.320,0.000,0.100,0,0,293855,"release 2.5, slice equal to release 2.4's; clock slew 0.188 ns"
release-8,kelpfish_lpm8,43a795e,final,0.972,0.000,0.050,0,0,490759,"release 2.5, snapshot mend, tops laid out afresh: 29.24 mW full load, flat skew 0.682 ns; own checks miss clock slew at the clock pins and the ring spare cluster place"
clock-pins-1,kelpfish_lpm,146fe4d,final,1.235,0.000,0.092,0,,498060,"clock pin buffers on two rows at the channel's south end: clock pins 0.058 ns and root inputs 0.102 ns at slow, against 0.245 and 0.259; flat skew 0.601 ns; every own check judged passes"
clock-pins-1,kelpfish_lpm8,a0289f1,final,,,,0,,,"clock pins met; flat skew 0.691 ns; a spare cluster 374.6 um from its tile, anchored on ring registers that global placement left in the channel"
clock-pins-1,kelpfish_lpm8,5d36c5a,final,,,,0,,,"spare clusters off the channel: the hold stage buffered a slice gate's net in five rounds, flat skew 1.041 ns"
clock-pins-1,kelpfish_lpm8,146fe4d,final,1.629,0.000,,0,,,"gate buffers beside the gate and a copy of a two-sided net's driver: flat skew 0.639 ns, clock slew 0.188 ns, spare places met"
release-9,lpm_slice,2a125d6,final,0.433,0.000,0.100,0,0,437679,"release 2.6, slice equal to release 2.5's; clock slew 0.181 ns"
release-9,kelpfish_lpm,2a125d6,final,1.236,0.000,0.092,0,0,498060,"release 2.6, clock pin buffers, tops laid out afresh: 38.74 mW full load, flat skew 0.601 ns, clock pins 0.058 ns; every own check passes"
release-9,lpm_slice8,2a125d6,final,0.320,0.000,0.100,0,0,293855,"release 2.6, slice equal to release 2.5's; clock slew 0.188 ns"
release-9,kelpfish_lpm8,2a125d6,final,1.635,0.000,0.058,0,0,496765,"release 2.6, clock pin buffers, tops laid out afresh, 280 pF of decaps: 29.44 mW full load, flat skew 0.681 ns, clock pins 0.058 ns; every own check passes"

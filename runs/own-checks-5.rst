Own checks 5: the release build of aa047e8
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
aa047e8 with an empty build folder (Release 1.1). It built both levels to GDS,
ran the sign-off command on both levels and then the project's own checks,
three at a time, with the stricter antenna deck beside the sign-off runs. The
whole call took 4,107 s and ended with status 0. Every own check passed, and
no line of the log begins with ``FAIL``. The layouts are those of the runs Top
11 and Top 12 (the same DEF files, byte for byte).

Clock, flat over both levels (shift and capture give the same as func)::

    PASS clock insertion func slow: 2.983 ns (limit 5.10) at u_spine_pipe.slice_key_word[160]$_DFFE_PP_/CLK
    PASS clock skew func slow: 0.350 ns (limit 0.70), late arrivals 2.633 at u_collect.u_miss_buffer.entry[104]$_DFFE_PP_/CLK to 2.983 ns
    PASS clock insertion func fast: 1.279 ns (limit 5.10) at u_spine_pipe.slice_key_word[160]$_DFFE_PP_/CLK
    PASS clock skew func fast: 0.154 ns (limit 0.70), late arrivals 1.126 at u_spine_pipe.res_valid[3]$_DFF_PP0_/CLK to 1.279 ns

``ring_clk`` in mission mode::

    PASS clock insertion func slow: 1.534 ns (limit 5.10) at u_ring_node.status[60]$_DFFE_PP0P_/CLK
    PASS clock skew func slow: 0.140 ns (limit 0.70), late arrivals 1.394 at u_ring_node.frame_register[6]$_DFFE_PP_/CLK to 1.534 ns

Flat timing, top with its four slices, and the input ports' hold::

    PASS setup func slow: worst slack 0.507 ns (limit 0.000), TNS 0.000 ns
    PASS hold func fast: worst slack 0.073 ns (limit 0.000), TNS 0.000 ns
    PASS input hold func fast: worst 0.158 ns at ring_in_data[3] (limit 0.075), 0 of 469 timed inputs short
    PASS input hold shift fast: worst 0.102 ns at ring_in_data[3] (limit 0.075), 0 of 469 timed inputs short
    PASS input hold capture fast: worst 0.102 ns at ring_in_data[3] (limit 0.075), 0 of 469 timed inputs short

The slice alone gives setup +0.507 ns, hold +0.102 ns and at least +0.103 ns at
every input (``upd_data[43]``) in every mode.

Scan shift through the whole of every chain, and one capture cycle against the
synthesized netlists::

    scan lpm_slice: PASS, 2 chains at 25 MHz over 4254 shifts, 0 failed
    PASS scan chain 3 from scan_in[11] to scan_out[11]: 1324 flops, 1 lockup latches, 2930 bits compared, 0 wrong
    scan kelpfish_lpm: PASS, 12 chains at 25 MHz over 4254 shifts, 0 failed
    scan capture lpm_slice: PASS, 2 chains of 4189 flops (4189 took a new value), 256 patterns, 1072384 bits compared (106015 changed by the capture), 0 masked, 0 wrong, 0 of 0 lockup crossings exercised, 4 SRAMs with 0 unknown output bits at capture
    scan capture kelpfish_lpm: PASS, 12 chains of 22052 flops (21452 took a new value), 256 patterns, 5645312 bits compared (377913 changed by the capture), 0 masked, 0 wrong, 1 of 1 lockup crossings exercised, 16 SRAMs with 0 unknown output bits at capture

Every bench run on the routed top with the routed slice in each of the four
places. The census counts the tie and antenna cells under each instance, and
the slice RTL holds none::

    gate-flat: kelpfish_lpm of build/kelpfish_lpm/final.v holds 1118 and lpm_slice at g_slice[0].u_slice, g_slice[1].u_slice, g_slice[2].u_slice, g_slice[3].u_slice
    gate-flat: lpm_slice of build/lpm_slice/final.v holds 521
    PASS gate-flat test=bist: census of kelpfish_lpm (1118) and 4 lpm_slice (521 each) as the netlists hold, BENCH PASS, no error line (66 s)
    gate-flat: 12 of 12 runs passed, 267 s of simulation

SRAM selects and March C- at the macro pins, in all twelve bench runs on the
RTL, on the slice netlist under the top's RTL and on both netlists (36 runs,
all passed)::

    PASS sram test=bist,seed=2 on the netlists build/kelpfish_lpm/final.v, build/lpm_slice/final.v: 16 macros, 375120 slice cycles judged, 244811 idle with no SRAM selected, 120785 reads with a key in flight, 7300 writes each due, ...

The injected bank of the two ``bist`` runs, from the sign-off bench of the
top::

    bist: slice 1 failed in injected bank 0 and passed in the other three, BIST_RESULT 0x00000010
    bist: slice 2 failed in injected bank 3 and passed in the other three, BIST_RESULT 0x00000800

The bench in the four-state simulator, the port switch bench, and the
four-state reset check::

    bench on the RTL: PASS, 12 runs, 0 failed
    PASS sim port switch, plant none
    PASS xprop on the netlists build/kelpfish_lpm/final.v, build/lpm_slice/final.v: 439 core cycles, 38 results and 12 ring beats checked, 0 unknown outputs

Power at the typical corner, standard cells::

    power: workload standard cells 41.512 mW over 1 scopes
    power: quarter standard cells 14.958 mW over 1 scopes
    power: idle standard cells 2.400 mW over 1 scopes
    PASS power idle/full: 5.8% (limit 15%)
    PASS power quarter/full: 36.0% (limit 40%)
    PASS power idle selects: A_MEN and A_BIST_MEN of all 16 SRAMs stay low in the idle window

Static drop, worst slice flat at 1.25 times full load::

    PASS ir flat g_slice[0].u_slice VDD: 7.11 mV (0.593%) at full load, 8.89 mV (0.741%) at 1.25x (limit 2%)
    PASS ir flat g_slice[0].u_slice VSS: 6.28 mV (0.523%) at full load, 7.84 mV (0.654%) at 1.25x (limit 2%)

Floorplan and scan targets, TopMetal2 and the stricter antenna deck::

    PASS utilization: 60.0% (415851 um2 of cells over 693344 um2 of free rows), target 62%
    PASS scan chains: 4 chains of 1324, 1324, 1324, 1324 flops, 16 synchronizer first stages, none at a chain end
    PASS tm2: no TopMetal2 closer than 5 um to a line wider than 5 um over more than 50 um
    PASS antenna kelpfish_lpm: 0 gates over a metal ratio of 220 or another rule, 0 standing at most 220, no metal ratio over the rule
    PASS antenna lpm_slice: 0 gates over a metal ratio of 220 or another rule, 0 standing at most 220, no metal ratio over the rule

.. list-table::
   :header-rows: 1

   * - Figure
     - Own checks 4 (71dc5db)
     - Own checks 5 (aa047e8)
   * - Flat insertion, slow
     - 3.587 ns
     - 2.983 ns
   * - Flat skew, slow / fast
     - 0.542 / 0.219 ns
     - 0.350 / 0.154 ns
   * - ``ring_clk`` insertion, slow
     - 1.760 ns
     - 1.534 ns
   * - Flat setup, slow
     - +0.257 ns
     - +0.507 ns
   * - Flat hold, fast
     - +0.038 ns
     - +0.073 ns
   * - Worst input port hold, fast
     - +0.038 ns (not checked then)
     - +0.102 ns
   * - Lockup latches
     - 2,705
     - 1
   * - Full / quarter / idle power
     - 44.10 mW / 35.3% / 5.1%
     - 41.51 mW / 36.0% / 5.8%
   * - Flat drop at 1.25x, VDD / VSS
     - 0.928% / 0.821%
     - 0.741% / 0.654%
   * - Slice utilization at placement
     - 63.0%
     - 60.0%

Idle power rose from 2.24 to 2.40 mW while full load fell by 2.6 mW, so the
idle ratio went from 5.1% to 5.8%. The difference was not split by unit.

``make check-own-bad`` on the same layouts failed each of its 15 bad inputs as
it should, and ``make check-runners-bad`` saw every runner fail on the planted
assertion (Assertions 1).

The make signoff call wrote the four drop maps into ``runs/`` of the checkout,
so the hand-off made after it in the same checkout names its commit with
``-dirty`` (Release 1.1). The drop check now writes them into the build.

Own checks 2: the frozen layouts of both levels
===============================================

The project's own checks ran on the layouts of commit 80b3906 (clock gates
inferred by synthesis, outline of RTL freeze), with ``make check-clock
check-flat-timing check-tm2 check-power check-scan check-xprop check-floorplan
check-ir``, and their failure cases with ``make check-own-bad check-ir-bad``.
Timing, clock and power scripts ran in the layout tool. Every check passes but
the quarter-load power ratio.

Clock tree, flat over both levels
---------------------------------

Insertion delay and skew are measured from the ``clk`` pin to every flip-flop
and SRAM clock pin, through both levels' netlists and parasitics::

    PASS clock insertion func slow: 2.916 ns (limit 5.10) at u_spine_pipe.perr_ptr_mid[39]$_DFFE_PP_/CLK
    PASS clock skew func slow: 0.480 ns (limit 0.70), late arrivals 2.436 at g_slice[1].u_slice/memory[3].bank.sram.macro/A_CLK to 2.916 ns
    PASS clock skew shift slow: 0.540 ns (limit 0.70), late arrivals 2.436 at g_slice[1].u_slice/memory[3].bank.sram.macro/A_CLK to 2.975 ns

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Insertion slow / fast (ns)
     - Skew slow / fast (ns)
   * - Slice alone, all modes
     - 1.702 / 0.750
     - 0.331 / 0.140
   * - Top with slices, func
     - 2.916 / 1.257
     - 0.480 / 0.183
   * - Top with slices, shift and capture
     - 2.975 / 1.276
     - 0.540 / 0.202

The first layout had 2.437 ns and 0.383 ns (func, slow). The trees behind the
gates that synthesis infers add about 0.5 ns of insertion and 0.1 ns of skew.
No constraint limits the clock-path slew, so that item reads N/A (worst 0.227
ns at the top's root buffer, slow).

Flat timing
-----------

Setup and hold pass in every mode at both corners. The tightest items:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow (ns)
     - Hold slow / fast (ns)
   * - Slice, func
     - 0.307
     - 0.319 / 0.098
   * - Top, func
     - 0.307
     - 0.198 / 0.086
   * - Top, shift
     - 17.502
     - 0.004 / 0.002
   * - Top, capture
     - 2.639
     - 0.004 / 0.002

The test-mode hold figures at the top are the ring inputs (``ring_in_data``
into ``u_ring_node.beat_data``), whose minimum input delay counts from the mean
arrival of ``clk`` while the ring domain runs on ``clk`` through the clock mux.
They pass with almost no margin and are listed as a weakness.

Other checks
------------

::

    PASS tm2: no TopMetal2 closer than 5 um to a line wider than 5 um over more than 50 um
    PASS scan chain 0 from scan_in[8] to scan_out[8]: 1324 flops, 899 bits compared, 0 wrong
    PASS xprop on the netlists build/kelpfish_lpm/final.v, build/lpm_slice/final.v: 439 core cycles, 38 results and 12 ring beats checked, 0 unknown outputs
    PASS utilization: 62.3% (432134 um2 of cells over 693344 um2 of free rows), target 62%
    PASS channels: channels of 30.00 and 30.00 um against at most 30 um
    PASS power idle/full: 12.0% (limit 15%)
    FAIL power quarter/full: 42.9% (limit 40%)
    ir: PASS

All twelve chains shift, four in the top (1,324 flops each) and two in each
slice (2,094 and 2,095 flops), with every inferred and wrapper gate opened by
``scan_en``. Power and IR are recorded in their own run records.

Failure cases
-------------

::

    check-own-bad: clock failed as it should: FAIL clock skew func slow: 0.331 ns (limit 0.10), ...
    check-own-bad: flat-timing failed as it should: FAIL setup func slow: worst slack 0.307 ns (limit 0.500), TNS 0.000 ns
    check-own-bad: tm2 failed as it should: FAIL tm2: 1 places where TopMetal2 stands closer than 5 um to a line wider than 5 um over more than 50 um
    check-own-bad: tm2-missing failed as it should: FAIL tm2: cell lpm_slice has no shape on TopMetal2 (134/0), so the rule has nothing to judge
    check-own-bad: scan failed as it should: FAIL scan chain 0 from scan_in[0] to scan_out[0]: 2093 flops, 130 bits compared, 70 wrong
    check-own-bad: xprop failed as it should: FAIL xprop on the RTL: 24998 core cycles, 0 results and 9 ring beats checked, 25000 unknown outputs
    check-own-bad: power failed as it should: FAIL power idle/full: 12.0% (limit 5%)
    check-ir-bad: failed as it should: FAIL ir flat g_slice[0].u_slice VDD: 10.47 mV (0.872%) at full load, 13.08 mV (1.090%) at 1.25x (limit 0.1%)
    check-floorplan-bad: the bad floorplan failed as it should

The first run of the power failure case reused traces of the slice netlist from
before the clock gates and failed on pins without activity, not on a limit. It
now reweighs the top's traces against an idle limit of 5%.

Not checked: the scan shift compares a window of bits of each chain, not every
bit; the capture of a scan pattern is not simulated; and the clock-path slew
has no limit to be held to.

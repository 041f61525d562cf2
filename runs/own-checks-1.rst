Own checks run 1: first runs on the routed slice and the routed top
===================================================================

The project's own checks (``flow/checks.mk``) were run on the routed slice
(``final.v`` and ``final.spef`` of 08:46) and on a copy of the routed top taken
at 11:10, whose ``final.v``, ``final.spef``, ``final.gds`` and ``chains.txt``
were copied to ``build/own-checks/top_snapshot`` because the top flow was
being rerun. The top is timed flat, with each of the four slice copies given
the slice's own extraction under its instance path. Every check was also run
once on an input that it must reject (``make check-own-bad``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Slice alone
     - Top with four slices, flat
   * - Clock insertion, slow / fast (ns), limit 5.1
     - 1.284 / 0.545
     - 2.437 / 1.014
   * - Clock skew, slow / fast (ns), limit 0.7
     - 0.165 / 0.071
     - 0.383 / 0.139
   * - Clock sinks of ``clk`` (func, test modes)
     - 4197, 4197
     - 21549, 22091
   * - Worst clock-tree slew, slow (ns)
     - 0.146, no limit set
     - 0.255 (func), 0.236 (test modes), no limit set
   * - Setup slack func, slow / fast (ns)
     - 0.239 / 2.722
     - 0.239 / 2.992
   * - Hold slack func, slow / fast (ns)
     - 0.264 / 0.093
     - 0.213 / 0.045
   * - Setup / hold slack shift, slow (ns)
     - 17.170 / 0.264
     - 17.096 / 0.215
   * - Setup / hold slack capture, slow (ns)
     - 17.170 / 0.264
     - 0.921 / 0.215
   * - TopMetal2 spacing (TM2.bR)
     - N/A, no TopMetal2
     - PASS, 49 lines, all wider than 5 um
   * - Scan shift at 25 MHz
     - 2 chains of 2094 and 2095 flops
     - 12 chains, top chains of 1325 and 1326 flops
   * - Unknown outputs after reset
     - not run alone
     - 0 on the RTL and on the netlists
   * - Idle / quarter over full load
     - 0.1% / 39.6% (estimate)
     - **23.0% / 55.8%, both over**
   * - SRAM selected in the idle window
     - none of 16
     - none of 16

Every figure of the clock and timing rows is the same in the three modes at
the slice. At the top, the test modes add the 542 ring-domain registers, which
``clk`` reaches through the clock mux. The capture setup slack of 0.921 ns is
the 8 ns bound on ``rst_n`` into the slices. The TNS is 0 everywhere.

Power
-----

The top misses both power ratios::

    PASS power idle selects: A_MEN and A_BIST_MEN of all 16 SRAMs stay low in the idle window
    power: workload standard cells 119.629 mW over 1 scopes
    power: quarter standard cells 66.754 mW over 1 scopes
    power: idle standard cells 27.494 mW over 1 scopes
    FAIL power idle/full: 23.0% (limit 15%)
    FAIL power quarter/full: 55.8% (limit 40%)

The slices stop at idle (0.04 mW for all four) and the top keeps 27.4 mW. The
split by unit, from the same traces, shows that the spine pipeline and the
collector draw the same power at every load, because their registers sit on
the ungated clock.

.. list-table:: Top power by unit (mW, typical)
   :header-rows: 1

   * - Unit
     - Idle
     - Quarter
     - Full
   * - ``u_spine_pipe``
     - 8.86
     - 8.63
     - 8.62
   * - Clock tree of the top
     - 7.75
     - 9.93
     - 10.39
   * - ``u_collect``
     - 6.57
     - 6.16
     - 5.86
   * - ``u_ring_cdc``, ``u_update``, ``u_dispatch``, ``u_csr``, ``u_ring_node``, ``u_clock_reset``
     - 4.20
     - 4.13
     - 4.14
   * - ``u_hdr_in``, ``u_key_extract``, other cells
     - 0.07
     - 6.48
     - 11.07
   * - Four slices (total less the top)
     - 0.04
     - 31.42
     - 79.55

Idle must come down by about 9.6 mW and quarter load by about 19 mW at the
present full load. Gating the spine pipeline and the collector with the
slices and the header path would remove most of the idle share. The quarter
figure also needs the slices themselves, which alone are at 39.6% because
dispatch fills slice 0 first and it then runs at 78% of its full-load power.
This is a change of the clock plan and goes back to the RTL and its review.

An earlier estimate on the placed top (no clock tree, no top parasitics) gave
22.0% and 57.6%, so the routed tree changed little.

Failure cases
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line seen
   * - Clock
     - Slice, skew limit 0.1 ns, clock-path slew limit 0.1 ns
     - ``FAIL clock skew func slow: 0.165 ns (limit 0.10)`` and ``FAIL clock slew func slow: worst 0.146 ns at clkbuf_7_5__f_clk/X (limit 0.100), 116 pins over``
   * - Flat timing
     - Slice, setup limit 0.5 ns
     - ``FAIL setup func slow: worst slack 0.239 ns (limit 0.500)``
   * - TopMetal2
     - ``tm2_lines.gds``
     - ``space 3.000 um over 160.0 um at (11.500, 100.000)``, 1 place
   * - TopMetal2
     - Slice GDS with ``--require``
     - ``FAIL tm2: cell lpm_slice has no shape on TopMetal2 (134/0)``
   * - Scan
     - ``chains_short.txt``
     - ``FAIL scan chain 0 from scan_in[0] to scan_out[0]: 2093 flops, 130 bits compared, 70 wrong``
   * - Four-state reset
     - RTL with ``+no_reset``
     - ``FAIL xprop on the RTL: 24998 core cycles, 0 results and 9 ring beats checked, 25000 unknown outputs``
   * - Power
     - Slice traces, quarter limit 30%
     - ``FAIL power quarter/full: 39.6% (limit 30%)``

Faults found in the scripts
---------------------------

The register query of OpenSTA ignores case analysis, so the first clock
report counted the 542 ring-domain registers as sinks of ``clk`` in mode
func, where they have no arrival of it, and failed. A register now counts only
where ``clk`` is among the clocks of its pin (22095 to 21553 sinks on the
placed top).

The first power report, with the constraints read, gave the idle slice
30.8 mW, against 15.5 uW without them. OpenSTA takes the activity of every
pin of a defined clock from its period and ignores the simulated activity
there, which hides the stopped slice clocks. The power report reads no
constraints, so every pin takes its activity from the trace (103,803 of
103,803 pins of a slice annotated).

The simulator writes the trace with its duration and state times counted from
time 0 and the toggles from the window on, and with the bench package as a
second top instance, which OpenSTA refuses. The script cuts the trace to the
window and keeps the bench hierarchy. Verilator 5.046 stopped with an internal
error (V3Localize) when it built the traced bench, so the trace build uses the
simulator's Verilator-compatible build (see ``tools/``).

Not checked
-----------

* No constraint file sets a clock-path slew limit, so the clock-path slew is
  reported without a verdict (N/A) at both levels.
* Slow and fast timing use the single extraction of each level, not corner
  RC.
* Power uses zero-delay activity (no glitches) and no port loads or drivers.
* The four-state check drives every control input known and leaves the data
  inputs unknown while their valid is low. ``ring_out_sof`` follows
  ``ring_in_sof`` in empty slots, so an unknown ``ring_in_sof`` in an empty
  slot shows at the output (seen once, 67 unknown cycles).
* The scan check compares at least 128 bits after each chain's length and does
  not test capture.

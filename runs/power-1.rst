Power run 1: idle and quarter-load ratios on the routed layouts
================================================================

Standard-cell power is taken at typical (1.20 V, 25 C) on the final netlists of
both levels, flat, with the extracted parasitics of both levels and the
activity of the ``workload``, ``quarter`` and ``idle`` bench runs traced on
those netlists (``make check-power``, ``scripts/power_ratio.py``). The limits
are 15% of full load at idle and 40% at quarter load. Every run below also
showed that no SRAM select (``A_MEN``, ``A_BIST_MEN``) rises in the idle window.

First layout
------------

The first routed layout (commit 155a6f9) missed both ratios::

    power: workload standard cells 119.629 mW over 1 scopes
    power: quarter standard cells 66.754 mW over 1 scopes
    power: idle standard cells 27.494 mW over 1 scopes
    FAIL power idle/full: 23.0% (limit 15%)
    FAIL power quarter/full: 55.8% (limit 40%)

The spine pipeline (8.9 mW), the top's clock tree (7.8 mW) and the collector
(6.6 mW) drew the same power at every load. Every register of an active slice
was clocked in every cycle, behind an enable multiplexer. Review rows P1 and
P2 record the failing case.

Clock gates from register enables
---------------------------------

Synthesis turns register enables into scan-enabled clock gates at both levels
(515 in a slice). At the top it first made only 91 gates for 693 bits, and the
ratios got worse, because full load fell and idle did not (35.1% and 59.3%).
Every clear in the top passes the test bypass of the reset synchronizers, and
synthesis infers no gate behind a clear that is untimed or under an exception.
With the reset pins timed for synthesis alone, the top got 539 gates for 4,003
bits. Power at that point, weighed in OpenSTA: 60.04, 26.36 and 10.04 mW
(16.7% and 43.9%).

Weighing in the layout tool
---------------------------

The split by cell showed 5.47 uW for every flip-flop whose clock runs, against
2.6 uW from the clock-pin tables of the kit's Liberty by hand. The layout tool
gives 2.79 uW on the same traces. OpenSTA's figure fits its adding the clock
pin's unconditional power group to the conditional ones. The check now weighs
power in the layout tool, as the project's tools rule asks, and the same traces
give 49.85, 21.61 and 7.72 mW (15.5% and 43.3%).

Collector gate
--------------

At idle the collector's gate was open, because its enable followed
``res_ready``, which the link holds high. Its tree drew 1.16 mW of the top's
4.57 mW of clock tree at idle. The collector's busy covers every result held
for ``res_ready``, so the gate no longer follows it (P2).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Full load (mW)
     - Quarter (mW)
     - Idle (mW)
     - Quarter ratio
     - Idle ratio
   * - First layout (155a6f9), OpenSTA
     - 119.63
     - 66.75
     - 27.49
     - 55.8%
     - 23.0%
   * - Clock gates, reset pins timed (a4e091a, aa68f7c), OpenSTA
     - 60.04
     - 26.36
     - 10.04
     - 43.9%
     - 16.7%
   * - Same traces, layout tool
     - 49.85
     - 21.61
     - 7.72
     - 43.3%
     - 15.5%
   * - Collector gate without ``res_ready`` (eeab7e0)
     - 50.90
     - 21.74
     - 5.93
     - 42.7%
     - 11.6%
   * - RTL freeze outline, wrapper gates on ``scan_en`` (80b3906)
     - 50.16
     - 21.51
     - 6.01
     - 42.9%
     - 12.0%

Idle now meets its limit. Quarter load misses by 2.9 points (1.45 mW). At
quarter load the clock trees take most of the power: 5.9 mW in the top's tree
and 4.1 mW in the tree of slice 0, which is active in nearly every cycle
because dispatch fills slice 0 first. At full load slices 0 and 1 carry most
walks, so the fixed cost of an active slice is paid once at quarter load and
about twice at full load. The figures are estimates in one respect: the SRAMs
are left out of the ratios, and all are at the typical corner only.

Unchecked: the ratios at other corners, and glitch power, which the traces do
not hold.

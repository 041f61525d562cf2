IR run 1: static drop at full load, per level and over both levels
==================================================================

The static drop was read at the typical corner (1.2 V) on the routed slice and
the routed top, with the activity of the ``workload`` testbench run traced on
the final netlists of both levels (48 us window, 155,841 to 203,841 ns). The
check is ``make check-ir`` (``scripts/ir_flat.tcl`` and ``scripts/ir_map.py``)
and wrote the four maps of this folder.

Method
------

The slice is analysed once for each of its four copies. Each copy takes its own
activity from its instance of the trace, the SRAMs included, whose read and
write power comes from the kit's typical SRAM Liberty. The sources lie along
every TopMetal1 supply pin of the slice, one every pin width, because the top
joins these straps to TopMetal2 over their whole length.

The top takes its own cells' activity from the trace, and each slice instance
is given the power of its copy from the slice runs, because the slice's timing
view carries no power. The only sources are the five taps per rail on each of
the north and south edge buses. The analysis joins all supply pins of a slice
instance at one node and draws the slice current there, so the top gives one
drop per slice and rail, at its pins.

The flat figure of a copy adds the drop at its pins to the worst drop inside
that copy. The two worst points need not lie together, so the sum bounds the
flat drop from above. The grid is a linear network, so the figures at 1.25
times full load are the full-load figures times 1.25. The check fails on a
level over its 0.8% share at full load, on a flat figure over 2% at 1.25
times, and on any run that stops, such as a trace that leaves a pin of the
netlist without activity.

Results
-------

.. list-table::
   :header-rows: 1

   * - Rail
     - Level
     - Full load, mV (%)
     - 1.25 times, mV (%)
     - Limit
   * - VDD
     - slice, busiest copy
     - 6.63 (0.553)
     - 8.29 (0.691)
     - 0.8% at full load
   * - VSS
     - slice, busiest copy
     - 3.00 (0.250)
     - 3.75 (0.313)
     - 0.8% at full load
   * - VDD
     - top
     - 3.83 (0.319)
     - 4.79 (0.399)
     - 0.8% at full load
   * - VSS
     - top
     - 4.46 (0.372)
     - 5.58 (0.465)
     - 0.8% at full load
   * - VDD
     - flat, worst copy
     - 10.47 (0.872)
     - 13.08 (1.090)
     - 2% at 1.25 times
   * - VSS
     - flat, worst copy
     - 7.46 (0.622)
     - 9.32 (0.777)
     - 2% at 1.25 times

.. list-table:: Slice copies, full load
   :header-rows: 1

   * - Copy
     - Power (mW)
     - SRAMs (mW)
     - VDD at pins + inside (mV)
     - VSS at pins + inside (mV)
   * - ``g_slice[0].u_slice``
     - 23.86
     - 8.05
     - 3.83 + 6.63
     - 4.46 + 3.00
   * - ``g_slice[1].u_slice``
     - 15.62
     - 3.40
     - 2.57 + 6.55
     - 2.94 + 2.89
   * - ``g_slice[2].u_slice``
     - 2.09
     - 0.02
     - 1.09 + 1.98
     - 1.09 + 0.82
   * - ``g_slice[3].u_slice``
     - 0.70
     - 0.01
     - 0.74 + 0.77
     - 0.76 + 0.31

These figures come from the layout of commit 80b3906 (clock gates inferred by
synthesis, slice outline of RTL freeze) and its workload trace. The top's own
cells draw 19.37 mW. Dispatch fills the slices in order, so the first copy is
the busiest and sets both the slice figure and the flat one. From the check::

    PASS ir lpm_slice VDD: 6.63 mV (0.553%) in g_slice[0].u_slice at full load, 23.86 mW (share 0.8%)
    PASS ir kelpfish_lpm VSS: 4.46 mV (0.372%) at full load (share 0.8%)
    PASS ir flat g_slice[0].u_slice VDD: 10.47 mV (0.872%) at full load, 13.08 mV (1.090%) at 1.25x (limit 2%)
    ir: PASS

The slice maps show the busiest copy in the slice's own orientation (R0). The
worst slice cells lie just east of the SRAM column, where the clock gates and
buffers of the bank pins sit between straps. The top maps fill each slice with
the drop at its pins. The first routed layout (before the clock gates) gave a
worst flat figure of 12.01 mV (1.000%) at 1.25 times on VSS, with 33.99 mW in
the busiest copy.

Trace and check on a bad input
------------------------------

The workload trace that the power check had stored was older than the routed
top. 33,170 of the top's 97,936 pins found no activity in it, and the check
stopped on it with a failure. The power check's script was run again on the
current final netlists, in a folder of its own, and gave the same window and
every pin of both levels an activity. The figures above come from that trace.

On the first layout, ``make check-ir-bad`` ran the check with a limit of 0.1% at 1.25 times and
fails as it should::

    check-ir-bad: failed as it should: FAIL ir flat g_slice[0].u_slice VDD: 8.57 mV (0.715%) at full load, 10.72 mV (0.893%) at 1.25x (limit 0.1%)

Estimates and what was not checked
----------------------------------

Every figure is an estimate at the typical corner. The cell Liberty, the
SRAM Liberty (whose power is one scalar per access kind) and the layer
resistances are typical only, and the slice's timing view carries no power.

The power comes from the layout tool's own power analysis of the trace, as in
the power check. On the first layout OpenSTA read 130.4 mW from the same trace
and netlists, 31% more. The whole difference is flip-flop internal power, which OpenSTA
reads about twice as high. The IHP Liberty gives each flip-flop clock pin one
internal power group without a ``when`` beside the groups for each state, and
the factor of two fits that group being added to the group of the state that
holds. For ``memory[2].bank.check_issued`` OpenSTA reads 5.50 uW, the layout
tool 2.79 uW, and the Liberty table of the state that holds gives about 2.6 uW
at 125 MHz.

Not checked: the drop along the supply pins of a slice as the top sees it,
since the top joins them at one node; the Metal1 ends of the slice supply pins
at the slice edges, which no top metal reaches; dynamic drop and decoupling;
electromigration; other corners; and activity peaks shorter than the 48 us
window, whose average the trace gives.

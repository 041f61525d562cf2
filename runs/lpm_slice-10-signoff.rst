Slice run 10: full sign-off of the frozen slice
===============================================

The whole sign-off command ran on the slice of commit 80b3906 (clock gates
inferred by synthesis, outline of RTL freeze, 1365.6 x 982.8 um), with
``--record``, in 23 minutes. Every group ran, DRC and LVS included::

    PASS  structure    7 of 7 items passed, 33 s
    PASS  bench        15 of 15 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  gatesim      24 of 24 items passed, 435 s
    PASS  power        3 of 3 items passed, 501 s
    PASS  mutants      2 of 2 items passed, 534 s
    PASS  ir           2 of 2 items passed, 562 s
    PASS  lvs          10 of 10 items passed, 662 s
    PASS  drc          3 of 3 items passed, 1409 s
    SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Earlier full runs
-----------------

The first full run (the first routed slice, 1449.6 um wide, before the clock
gates) passed every group but ``record``, because ``runs/signoff.csv`` had no
row for the slice yet. The second, on the clock-gated slice of that width,
failed ``structure``::

    fail latch: 515 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...

The chains now cross from one gated branch to the next and take a lockup latch
at each crossing. The latches are listed as allowed, with their reason, at both
levels. The slice was then narrowed to 1365.6 um for RTL freeze (62.3% of the
free rows against 55.7%), and this run was made on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full run (1449.6 um, no inferred gates)
     - This run
   * - Synthesized cells
     - 23,153
     - 15,328
   * - Placed cells
     - 28,207
     - 22,018
   * - Setup slack, func slow (ns)
     - 0.025
     - 0.187
   * - Hold slack, fast (ns)
     - 0.086
     - 0.081
   * - Clock latency, skew (ns)
     - 1.187, 0.149
     - 1.593, 0.317
   * - Workload power, the sign-off command's own (mW)
     - 28.8
     - 15.3
   * - Lines, branches covered
     - 99.6%, 98.7%
     - 99.6%, 98.7%
   * - Mutants killed, control mutants
     - 86.7%, 95%
     - 86.7%, 95%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The sign-off command's utilization figure (79.3%) counts the SRAMs' halos as
used. The specification's figure, cells over the free rows, is 62.3% by the
floorplan check. The clock latency and skew grew with the trees behind the 515
gates, and stay within the flat limits of 5.1 and 0.7 ns (see the own checks).

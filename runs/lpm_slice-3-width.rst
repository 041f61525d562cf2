Slice run 3: width for 62% utilization
======================================

The plan gives the slice about 1.34 x 0.935 mm and fixes its width at RTL freeze
for a utilization of 62%. Utilization is the standard-cell area over the core
less the SRAMs and their 5 um halos. With the current RTL (23,157 cells after
synthesis, 4,189 registers) the placed design, with scan flip-flops, tie cells
and repair buffers, has 469,315 um2 of cells. At 1339.2 um that is 77.3%, and
the rule asks for a core about 1497 um wide. The width was set to 1502.4 um, the
next multiple of 2.4 um, which keeps the site grid and a supply strap step on
the manufacturing grid.

.. list-table::
   :header-rows: 1

   * - Width (um)
     - Utilization
     - Row density (DPL)
     - WNS place / global route (ns)
     - Router markers
     - SRAM hold, slow / fast (ns)
     - Delay cells
   * - 1339.2
     - 77.3%
     - 86.5%
     - +0.368 / +0.360
     - 0
     - -0.379 / -0.156
     - 37
   * - 1502.4
     - 61.6%
     - 76.9%
     - +0.382 / +0.362
     - 0
     - -0.337 / -0.142
     - 48

The narrow slice still routes globally and meets setup at placement, so the
wider outline follows from the utilization rule, not from a failure. The rows of
the logic region are 86% full at 1339.2 um, before the clock tree and hold
repair, which leaves little room for either.

With four slices of 1502.4 x 937.44 um, a 30 um channel, a 0.2 mm spine and
0.1 mm end strips, the die is about 3.23 x 2.07 mm (6.7 mm2), inside the die
plan's 7 mm2. It is 1.56:1 rather than 1.4:1. The width must be set again when
the RTL is frozen.

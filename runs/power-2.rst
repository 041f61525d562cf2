Power run 2: breakdown and the second gating redesign
=====================================================

The frozen layouts (slice 80b3906, top 7c8a3ee) missed the quarter-load ratio
at 42.9% (power run 1). ``make power-breakdown`` splits the standard-cell
power of the ``workload``, ``quarter`` and ``idle`` traces by unit and by kind,
and measures how often each clock gate is open (GCLK toggles over CLK toggles
in the trace). A flop's clock-pin power is its internal power less its internal
power with the clock pin stopped, which gives 2.66 uW for a flop clocked at
125 MHz, against 2.68 uW from the kit Liberty's CLK tables. Combinational cells
take the unit of the registers they drive. The parts add up to the power
check's totals in all three runs.

Breakdown of the frozen layouts
-------------------------------

Quarter load, mW (typical, SRAMs left out):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock tree
     - Gates
     - Register clock pins
     - Register data and logic
     - Total
     - Idle total
   * - ``hdr_in``, ``key_extract``
     - 1.11
     - 0.35
     - 0.30
     - 0.77
     - 2.54
     - 0.00
   * - ``dispatch``, ``update``, ``csr``
     - 0.88
     - 0.07
     - 0.85
     - 0.11
     - 1.90
     - 1.72
   * - ``spine_pipe``
     - 1.45
     - 0.40
     - 0.75
     - 0.38
     - 2.97
     - 2.36
   * - ``collect``
     - 1.08
     - 0.27
     - 0.16
     - 0.17
     - 1.69
     - 0.00
   * - ``ring_node``, ``ring_cdc``, ``clock_reset``, shared
     - 1.20
     - 0.05
     - 0.73
     - 0.09
     - 2.07
     - 1.88
   * - Slice 0
     - 4.31
     - 1.26
     - 1.58
     - 3.14
     - 10.29
     - 0.01
   * - Slices 1 to 3
     - 0.02
     - 0.00
     - 0.00
     - 0.03
     - 0.05
     - 0.03
   * - All
     - 10.04
     - 2.40
     - 4.37
     - 4.70
     - 21.51
     - 6.01

Clock power was 78% of quarter load. At idle the top alone drew 5.97 mW,
3.07 mW of it in the ungated root tree, which fed 232 gates and 697 register
clock pins: the 191 gates of the spine pipeline (below 10% open), ``update``
(178 registers whose enables synthesis found late, because they start in the
crossing FIFO), the crossing's 121-bit status snapshot and the counters of
``dispatch``. Slice 0's gate was open in 99.9% of quarter-load cycles and its
trunk drew 3.43 mW, the same as at full load, while 56 to 61 of each engine's
81 gates were open in fewer than 10% of cycles. The header and collector gates
were open in 85% of quarter-load cycles, because the 8-cycle hold bridged the
gaps between headers.

Changes
-------

Each change was laid out with the project's flow at its commit and weighed
with ``make check-power``. The plan (Clock gates) describes them, and review
rows P5 to P15 of the design review record what their reviews found.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Full (mW)
     - Quarter (mW)
     - Idle (mW)
     - Quarter ratio
     - Idle ratio
   * - 80b3906, 7c8a3ee
     - Frozen layouts
     - 50.16
     - 21.51
     - 6.01
     - 42.9%
     - 12.0%
   * - f80f6dc
     - One gate per walk engine, keys fill engine 0 first
     - 50.32
     - 21.24
     - 6.20
     - 42.2%
     - 12.3%
   * - 9b138e0
     - Key queue, table copies, result fields and counters load only on new data
     - 45.75
     - 18.78
     - 5.36
     - 41.1%
     - 11.7%
   * - 29feb44
     - Spine lanes on their slice's gated clock
     - 45.64
     - 17.81
     - 3.81
     - 39.0%
     - 8.4%
   * - d3eb1a0
     - ``update`` and the crossing's snapshot behind gates, ``dispatch`` counters enabled
     - 44.36
     - 16.40
     - 2.34
     - 37.0%
     - 5.3%
   * - 35fb0cc
     - Header and collector gates close two cycles after their last busy cycle
     - 44.73
     - 15.83
     - 2.30
     - 35.4%
     - 5.1%

The engine gates alone gave little, because at quarter load engines 0 and 1 of
slice 0 are open in 98% and 53% of cycles and engine 2 in 7%. With the spine
lanes behind the slice gates, the lanes of slices 1 to 3 stop with their
slices, and 155 of the spine's root-level gates left the root tree. Full load
fell with every change but the first, so the ratio fell because quarter and
idle power fell.

The run of d3eb1a0 shared its build folder with an earlier run for a few
minutes. Its traces and netlist agree (every pin annotated), but its figures
are the least certain of the table. The figures of the final layouts are in
the sign-off record of the release run.

After the changes
-----------------

At 35fb0cc the quarter-load power of 15.83 mW is 7.34 mW in the top and
8.45 mW in slice 0 (``make power-breakdown`` on that layout). The top's root
tree has 76 buffers and draws 1.14 mW at every load, and ``csr`` (0.53 mW) and
the crossing (0.50 mW) still run partly on the ungated clock. The header and
collector gates are open in 57% and 61% of quarter-load cycles, and the
snapshot gate in 6.7%. Slice 0's clock domain, from its gate at the root
through the lane and the slice's own trunk, draws 2.26 mW while the slice is
open, and engine 3 stays closed.

Tried and not kept
------------------

Every scan lockup latch gets a clock buffer of its own from the tree builder
(569 in the top, 532 in each slice), because its gate pin is an inverted sink.
Placing the latch beside its launching flop instead of the capturing one left
the buffer count unchanged. These buffers draw 0.31 mW at quarter load and
1.11 mW at full load, so removing them would not lower the ratio, and the
stitch is unchanged.

Unchecked: the ratios at corners other than typical, and glitch power, which
the traces do not hold.

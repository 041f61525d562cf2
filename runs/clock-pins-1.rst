Clock pins 1: clock-path slew at the tops' clock pins
=====================================================

Release 2.5 missed the clock-path limit of 0.2 ns at four pins of each top at
slow, in every mode: the ``clk`` and ``ring_clk`` pins and the inputs of their
root buffers. No row lies in the centre channel, so each pin drove a millimetre
of wire up to its root buffer at the spine on the specification's
``sg13g2_buf_4``. Three earlier attempts had missed it (design review Y10).

.. code-block:: text

    kelpfish_lpm   clk 0.245, clkbuf_0_clk/A 0.259, ring_clk 0.241, clkbuf_0_ring_clk/A 0.255 ns
    kelpfish_lpm8  clk 0.251, clkbuf_0_clk/A 0.266, ring_clk 0.248, clkbuf_0_ring_clk/A 0.259 ns

Fix
---

Two rows at the channel's south end, 19.68 um long and 5 um from both slices,
now hold a ``sg13g2_buf_16`` for each clock pin (commit a0289f1, plan section
Clock pin rows). The buffers go in after the tree, between each pin and the
root buffer that the tree made, fixed and kept from change. The first tries
met three refusals of the layout tool (``tools/logs/clock-pins-1.txt``):

* Rows made with the floorplan were removed by the grid generator, which drew
  no narrow VDD strap beside the one VSS strap of the step over them. The rows
  are now made once the grid is built. Their rails take copies of the
  generator's via stacks on the VSS strap, and a 2.32 um VDD strap of TopMetal1
  with its own TopVia1 of two cuts runs beside it, 1.64 um off, from the south
  VDD bus.
* The legalizer refused fixed cells under the channel's hard blockage. The
  blockage is now cut away around the two buffers alone.
* Filling the rest of the rows with fixed decaps stopped the route stage's
  decap insertion, which takes earlier decaps for fillers. The rest of the rows
  stays under the blockage instead.

The pins then read 0.058 and 0.062 ns at slow and the root inputs 0.102 and
0.096 ns in the 24-port top (0.058, 0.062, 0.088 and 0.094 ns in the 8-port
top), and the 24-port tree's latest arrival fell from 3.771 to 3.720 ns, since
the trunk's edge is faster. The hold stage leaves the buffers'
nets out of its clock rounds, as it did the pins' nets.

8-port top
----------

The 24-port top met every own check in its first layout. The 8-port top met
the clock-path limit and flat skew (0.691 ns), but one spare cluster stood
375 um from its tile:

.. code-block:: text

    FAIL spare places: 1 clusters away from their place (tolerance 20.0 um): t05_01 at (1570.9, 1027.5) is 374.6 um from its tile

Global placement had left seven ring registers in the channel, four of them in
tile t05_01, which therefore got a cluster. Legalization moved the registers
out and the cluster up to the spine. Release 2.5's placement had two there, too
few for a cluster. Clusters at the top are now kept off hard placement
blockages (commit 5d36c5a, design review Y14). The 24-port top came out with
the same figures.

Without that cluster the 8-port top's placement changed, and its hold stage
missed flat skew at 1.041 ns. Its clock rounds had buffered the net of slice
gate 3 half way in each of five rounds, because a ``sg13g2_slgcp_1`` reaches
the aim of 0.19 ns only into a short wire (0.163 ns at 23 fF in the slow
tables). With the gate's buffer put beside the gate, each gate took one buffer
and skew fell to 0.639 ns, but a tree net of slice gate 0, with loads 617 um
west and 744 um east of its driver, was buffered toward the middle of all its
loads and left one pin over the limit:

.. code-block:: text

    FAIL clock slew kelpfish_lpm8 func slow: 28990 pins, worst 0.220 ns at clkbuf_12_1_0__00339_/A, SRAM clock pins 0.125 ns at g_slice[0].u_slice/memory[1].bank.sram.macro/A_BIST_CLK, 1 over 0.200 ns

A buffer toward the loads over the aim alone left no pin over the aim in the
hold stage, but the loads behind it arrived one stage later and flat skew
missed (0.714 ns). A copy of the
driver beside it, on the same input, now takes those loads, so that they keep
their number of stages (commit 146fe4d, design review Y15). The rounds then end
after two with no pin over the aim. The slices' hold stages only grow drivers
and came out byte-equal, and the 24-port top kept its figures. The first record
run, on 146fe4d, failed the 8-port top's sign-off in every check that reads its
netlist, because a copy and its net had one name (``clock_slew_split1 names an
instance and a net``, also seen by the scan capture check). They take two names
since commit 4a58df2, whose layout gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure, flat, slow
     - 24-port, release 2.5
     - 24-port, 146fe4d
     - 8-port, release 2.5
     - 8-port, pin rows (a0289f1)
     - 8-port, clusters off the channel (5d36c5a)
     - 8-port, gate buffers beside the gate
     - 8-port, buffer for the far loads
     - 8-port, copy of the driver (146fe4d)
   * - ``clk`` pin, its root input
     - 0.245, 0.259 ns
     - 0.058, 0.102 ns
     - 0.251, 0.266 ns
     - 0.058, 0.103 ns
     - not run
     - not run
     - not run
     - 0.058, 0.088 ns
   * - Clock-path slew check (0.2 ns)
     - 4 pins over
     - met, worst 0.190 ns
     - 4 pins over
     - met, worst 0.188 ns
     - not run
     - 1 pin over, 0.220 ns
     - not run
     - met, worst 0.188 ns
   * - Skew of ``clk`` (0.7 ns)
     - 0.603 ns
     - 0.601 ns
     - 0.682 ns
     - 0.691 ns
     - 1.041 ns
     - 0.639 ns
     - 0.714 ns
     - 0.639 ns
   * - Latest arrival of ``clk``
     - 3.771 ns
     - 3.720 ns
     - 3.794 ns
     - 3.564 ns
     - 3.922 ns
     - 3.521 ns
     - 3.596 ns
     - 3.521 ns
   * - Spare places (20 um)
     - met
     - met
     - ring 23.4 um
     - t05_01 374.6 um
     - not run
     - not run
     - not run
     - met

The record run of 4a58df2 then passed every check but the 8-port top's decap
target. The two clock pin buffers each switch the channel's millimetre of wire,
and the top's busiest copy drew 12.189 mW, whose 67.7 pF a cycle call for
280 pF against the 270 pF set. With 280 pF (commit 5b2a647) the 8-port top was
laid out again from its route stage, with flat skew 0.681 ns and input hold
0.099 ns, and the release build passed every check (run record Release 2.6).

Unchecked
---------

The intermediate layouts were judged by the clock, clock slew, flat timing and
spare checks only, run in that order, and the run stopped at the first check
that failed, so the later ones did not run on three of the 8-port layouts
(not run above). The release build of 146fe4d was judged by every check (run
record Release 2.6).

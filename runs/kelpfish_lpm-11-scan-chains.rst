Top 11: scan chains without lockup latches inside a clock tree
===============================================================

Release 1.0 put a lockup latch wherever a chain passed from one clock-gate
branch to another. Synthesis infers a gate for every register enable shared by
four or more bits, so each slice has about 530 branches and its two chains
held 531 latches (258 and 273), and the top's four chains held 581. The stitch
already took one branch at a time, so every branch but the last cost a latch
and a tie cell, and the chain jumped from the north end of one branch to the
south end of the next.

All branches of one root are balanced by one tree, and in shift every gate is
open (its test enable is ``scan_en``), so the skew between two branches of one
root is the tree's own, 0.21 ns at most inside the slice and 0.35 ns flat over
the whole block at the slow corner. Hold repair covers that with a few delay
cells. The stitch now follows each branch's clock net up through the gates to
its root, the ``clk`` port or the clock mux of the ring domain, and puts a
latch only where a chain passes from one root to another. The root with the
most flops comes first, so every scan input still reaches a register of the
main tree. Within a root the chain takes one branch at a time in a serpentine
of 30 um bands and goes on to the branch with the nearest end, entering it
there. The clock-tree and global-route stages of both levels repair hold under
the shift constraints after the functional repair, with the functional margin
(0.1 ns in the slice, 0.05 ns at the top).

The stitch reports, on commit 80e34cb::

    scan stitch: 2 chains of 2094, 2095 flops with 0 lockup latches, listed in build/lpm_slice/chains.txt
    scan stitch: 4 chains of 1324, 1324, 1324, 1324 flops with 1 lockup latches, listed in build/kelpfish_lpm/chains.txt

The one latch sits in the top's chain 3, where it passes from ``clk`` to the
ring clock mux. Scan length is the Manhattan distance from cell to cell in
chain order on the final DEF (``scripts/scan_length.py``). Shift hold is the
worst hold slack of mode ``shift`` from the own flat timing check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (71dc5db)
     - 80e34cb
   * - Lockup latches, each slice
     - 531
     - 0
   * - Lockup latches, top
     - 581
     - 1
   * - Lockup latches, whole block
     - 2,705
     - 1
   * - Scan length, each slice
     - 276.2 mm
     - 85.9 mm
   * - Scan length, top
     - 259.4 mm
     - 152.9 mm
   * - Shift hold, slice, fast / slow
     - +0.107 / +0.289 ns
     - +0.102 / +0.234 ns
   * - Shift hold, flat, fast / slow
     - +0.041 / +0.179 ns
     - +0.073 / +0.231 ns
   * - Hold cells from the repairs of the clock-tree and global-route stages, one slice and the top
     - 1,537
     - 2,075
   * - Slice cell area
     - 462,921 um2 (66.8% of the free core)
     - 435,501 um2 (62.8%)

The shift repair of the slice inserted 17 hold buffers on the global routes,
and that of the top 32 at the clock tree and 87 on the global routes. Every
chain still shifts end to end at 25 MHz in the four-state simulator::

    PASS scan chain 3 from scan_in[11] to scan_out[11]: 1324 flops, 1 lockup latches, 2930 bits compared, 0 wrong
    PASS scan chain 11 from scan_in[7] to scan_out[7]: 2095 flops, 0 lockup latches, 2159 bits compared, 0 wrong
    scan kelpfish_lpm: PASS, 12 chains at 25 MHz over 4254 shifts, 0 failed

The first stitch of this change ordered the roots by name, which started the
top's chain 0 on the ring domain. Its first register then needed a delay cell
for hold against ``scan_in[8]``, which cost 0.24 ns on the functional
``set_max_delay`` of that scan input. Taking the main root first removed it.

With the new chains the placement changed, and the top's worst setup path in
the layout tool became a clock-gate enable in ``update`` at +0.786 ns, whose
logic drove 0.1 pF with 1.7 ns slews. Setup repair had left it because it kept
only 0.2 ns in hand. The top now keeps 1.2 ns in hand, and its worst setup in
the layout tool is +1.551 ns (release 1.0: +1.125 ns). Flat over both levels
the worst setup is inside the slice, +0.507 ns at slow (release 1.0: +0.257
ns).

The slice's sign-off configuration no longer allows latches, since it has
none. The own check that ties a scan link high now ties the scan input of the
thousandth scan flop of the netlist, because the latch it used to cut is gone.

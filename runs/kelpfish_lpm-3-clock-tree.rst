Top run 3: clock tree balanced against the slices
=================================================

The clock enters at the south centre pin and runs up the centre channel, which
holds no cells, to the spine. The six clock gates (one a slice, the header group
and the collector group) and the ring clock mux are fixed before placement in
one spine row at the channel mouth, west to east in the order of the domains
that they clock. The tree is built behind them with leaves of at most eight
sinks and a skew bound of 0.25 ns. The slice views carry the slices' own
insertion as clock tree paths (0.98 to 1.63 ns at slow, 0.42 to 0.76 ns at
fast, by input slew), and the tree builder counts it, so it drives each slice
clock pin about 1.1 ns ahead of the top's registers.

Skew counted flat is the spread over every register and SRAM clock pin of
``clk`` at both levels. The flow estimates it from the top's arrivals and the
arrivals of the routed slice (its run 7). The flat clock script, on the routed
netlists of both levels and both extractions, gives the figures marked flat.

Cause
-----

Balanced on placement estimates, the tree met the budget with room. On the
global routes the top's registers came 0.3 to 0.4 ns later, while the short
branch to each slice pin moved little::

    slow corner: slice pin g_slice[0].u_slice/clk at 1.068 ns, its sinks at 2.134 to 2.291 ns
    slow corner: top 4765 clock pins, insertion 2.778 ns, skew 0.176 ns (mean arrivals 2.469 to 2.645 ns)
    slow corner: flat estimate, insertion 2.778 ns, skew 0.512 ns (mean arrivals 2.134 to 2.645 ns)

The tree repair on the global routes (a hook of the layout tool) took the top's own skew
from 0.33 to 0.18 ns, but did not delay the slice branches, and the flat
estimate stayed at 0.51 ns.

Fix
---

On the global routes, buffers (sg13g2_buf_2, about 0.18 ns each at slow) are
added ahead of a slice clock pin while its sinks lie ahead of the top's
registers. Extraction then read the spine's branches about 0.2 ns earlier than
the global routes had, so the first rule (a buffer while the slice was more
than half a buffer's delay ahead) gave two buffers a slice and overshot. A
buffer now goes in only where a whole buffer's delay is missing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement estimate
     - Global route, no buffer
     - Two buffers a slice
     - One buffer a slice
   * - Buffers at the slice pins
     - 0
     - 0
     - 7
     - 4
   * - Flat skew slow / fast (ns)
     - 0.256 / 0.176 (est.)
     - 0.512 / 0.342 (est.)
     - 0.350 / 0.128 (flat)
     - 0.280 / 0.114 (flat)
   * - Flat insertion slow / fast (ns)
     - 2.398 / 1.173 (est.)
     - 2.778 / 1.355 (est.)
     - 2.502 / 1.082 (flat)
     - 2.436 / 1.054 (flat)

The routed top of run 4 gives, from the flat clock script::

    PASS clock insertion func slow: 2.417 ns (limit 5.10) at g_slice[3].u_slice/memory[1].bank.read_data[59]$_DFFE_PP_/CLK
    PASS clock skew func slow: 0.267 ns (limit 0.70), late arrivals 2.150 at u_key_extract.u_stage2.out_data[85]$_DFFE_PP_/CLK to 2.417 ns
    PASS clock insertion func fast: 1.045 ns (limit 5.10) at g_slice[3].u_slice/memory[0].bank.bist_fail$_DFFE_PN0P_/CLK
    PASS clock skew func fast: 0.114 ns (limit 0.70), late arrivals 0.932 at g_slice[0].u_slice/memory[2].bank.sram.macro/A_CLK to 1.045 ns

The flow's own estimate for that layout, by mean arrivals, is 0.273 ns at slow
and 0.108 ns at fast. In the shift
mode, where the ring domain runs on ``clk`` through the mux, the placed tree
gave the same flat estimate (0.256 ns at slow), so the ring registers are
balanced with the rest.

Not checked
-----------

The flat clock script was run in func mode only. Its slew figures are N/A,
since the constraints set no clock-path slew limit. The count of slice pin
buffers rests on the global-route estimate and can come out one higher or lower
after a change of the placement.

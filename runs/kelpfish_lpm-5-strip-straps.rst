Top run 5: static drop and the end strip straps
===============================================

The drop was read on the routed top by the layout tool's analysis at the
typical corner, with the default switching activity. The taps of the TopMetal2
edge buses, five a rail on the north and south edges, are the only sources.
The slices' timing views carry no power, so each slice is given the total of
the slice flow's own power report (64.3 mW, placed slice, no clock tree). The
analysis puts a block's whole current into its pin at one point, so the drop
that it reads at the slice pins is higher than a slice spread over its twenty
VDD straps would give.

Cause
-----

The worst top cells stood in the west end strip, at 8 to 10 mV from top to
bottom of the strip, against 5 to 6 mV in the spine::

    VDD worst top cell 10.1 mV at (86.0, 906.7)  u_key_extract.stage1_target[15]
    slice nodes 10.96, 10.94, 9.84, 9.83 mV

The end strips hold the header and result registers more densely than the
spine, and the strap step left a single VDD strap in each 100 um strip (at x
47.85 um in the west), so cells at the strip edges lay up to 51 um of Metal1
rail away from it. The drop did not fall towards the edge buses, so the rails,
not the straps or the buses, carried most of it.

Fix
---

A 6 um VDD strap on TopMetal1 and TopMetal2 now stands between each two straps
of the step within an end strip (two in each strip), 9.5 um from its
neighbours. The TopMetal2 spacing check on the merged GDS passes::

    tm2: 49 TopMetal2 shapes, 49 of them with parts wider than 5 um
    PASS tm2: no TopMetal2 closer than 5 um to a line wider than 5 um over more than 50 um

.. list-table::
   :header-rows: 1

   * - Figure (typical, default activity)
     - One VDD strap a strip
     - Three VDD straps a strip
   * - Top cells only: worst VDD / VSS drop (mV)
     - 8.45 / 5.84
     - 5.75 / 5.92
   * - With the slices: worst top cell VDD / VSS (mV)
     - 10.1 / 7.0
     - 7.4 / 7.1
   * - With the slices: worst node VDD / VSS (mV, at a slice pin)
     - 11.0 / 12.9
     - 11.0 / 12.9
   * - Total power (mW)
     - 299 (top 42)
     - 303 (top 46)

The top's share of the drop limit is 0.8% (9.6 mV at 1.2 V). The top's own cells
now stay within it at 7.4 mV (0.62%), while the point loads at the slice pins
read 11.0 mV (0.92%) on VDD and 12.9 mV (1.08%) on VSS. The second column was
taken on the later layout of run 4, whose top cells draw 4 mW more.

Not checked
-----------

The slice current is the placed slice's at default activity, without its
clock tree, and stands at one point a slice, so the slice figures are
estimates and not a pass. The full-load activity, the 1.25 times margin and
current density in the buses and bridges were not read. The drop across both
levels needs the flat drop script.

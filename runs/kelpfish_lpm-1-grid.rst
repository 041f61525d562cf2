Top run 1: TopMetal2 straps and edge buses
==========================================

The top grid puts a TopMetal2 strap over every TopMetal1 strap of the slices and
of the top, on the slices' step of 36.99 um, and ends the straps on VDD and VSS
buses along the north and south edges. The first version let the grid generator
draw the straps over the core and added short TopMetal2 pieces from the core
edge to the buses. The placed top was then read with the layout tool's drop
analysis at the typical corner, with the default switching activity, no clock
tree and the top's own cells only (the slices have no power view yet)::

    Net              : VDD
    Total power      : 4.51e-02 W
    Worstcase IR drop: 1.38e+00 V
    Percentage drop  : 115.41 %

The wire currents showed no current in any VDD strap over the slices, only in
the two end strips. The spine was fed along its Metal1 rails from both ends,
and the drop rose to the middle of the die. The straps over the slices met their
bus pieces edge to edge at the core boundary, and the analysis did not join
them there. Each strap is now removed after the grid is built and drawn again
as one shape from bus to bus (VSS) or from bridge to bridge (VDD).

.. list-table::
   :header-rows: 1

   * - Straps
     - Worst drop VDD
     - Mean drop VDD
     - Cells over 9.6 mV
   * - Generated, pieces to the buses
     - 1380 mV (115%)
     - 717 mV
     - most of the spine
   * - One shape from bus to bus
     - 28.8 mV (2.40%)
     - 1.3 mV
     - 7 of 23,594

The seven cells over 9.6 mV (0.8%) stand next to the header and collector clock
gates, which still drive every register of their domain with no tree. Of all
cells, 99.9% are within 8.4 mV. The figure is an estimate: no clock tree, the
top's cells only, and default activity rather than the full-load run.

The pieces that carry VDD under the inner VSS bus are TopMetal1 bridges with
TopVia2 arrays at both ends. The spacing check in the grid script found no pair
of TopMetal2 lines wider than 5 um that run side by side for more than 50 um
closer than 5 um.

Not checked
-----------

The drop with the slices' current and at 1.25 times full-load power, the
kit's DRC rule TM2.bR on the GDS, and current density in the buses and
bridges.

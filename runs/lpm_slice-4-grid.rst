Slice run 4: TopMetal1 strap step
=================================

The slice is fed through its TopMetal1 straps, which are its supply pins. The
first grid had 10 VDD and 9 VSS straps, 26 um wide at a step of 76.62 um, which
met the TopMetal1 minimum density with the straps alone. The static drop of the
placed slice was read with the layout tool's drop analysis at the typical corner,
with the default switching activity and no clock tree, and the straps as
sources::

    Net              : VSS
    Total power      : 6.85e-02 W
    Worstcase IR drop: 2.55e-02 V
    Percentage drop  : 2.12 %

The worst drop lay at the west edge of the logic region, next to the SRAM
column (x 797 um, y 298 um). The rows there end at the SRAM halo, 111 um from
the nearest VSS strap, and are fed from one side only. Between straps the
Metal1 rails alone lost up to 4.6 mV.

The step was halved to 38.31 um (20 VDD and 19 VSS straps) and the width cut
to 12 um, which keeps the density at 31%. The pattern still begins and ends on
VDD 23.31 um from each edge, so it remains its own mirror image and the slice
width plus the 30 um channel is a whole number of steps (40).

.. list-table::
   :header-rows: 1

   * - Grid
     - Power (mW)
     - Worst drop VDD
     - Worst drop VSS
     - Mean drop
     - WNS global route (ns)
     - Router markers
   * - 19 straps, 26 um, step 76.62 um
     - 68.5
     - 12.3 mV (1.03%)
     - 25.5 mV (2.12%)
     - 1.3 to 1.6 mV
     - +0.362
     - 0
   * - 39 straps, 12 um, step 38.31 um
     - 64.3
     - 2.7 mV (0.23%)
     - 3.7 mV (0.31%)
     - 0.3 mV
     - +0.376
     - 0

The twice as many via stacks from Metal1 to TopMetal1 left global routing
without a marker. The power figures differ because the slice was placed again
on the new grid.

Not checked
-----------

The budget is 0.8% per rail at 1.25 times full-load power. These runs used the
default activity without the clock tree, so the measured drop is scaled, not
measured at that load. At 1.25 times a full load of about 80 mW the worst drop
would be about 5.8 mV (0.48%).

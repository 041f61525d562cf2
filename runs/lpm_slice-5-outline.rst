Slice run 5: outline for a 1.4:1 die
====================================

The slice of run 3 (1502.4 x 937.44 um) gives a die of 3234.72 x 2143.26 um,
which is 1.51:1 against the 1.4:1 that the plan asks for. The slice is
therefore made narrower and taller for the same free area, and the SRAM column
no longer fills its height.

Derivation
----------

The top builds its die from the slice outline as follows. The west strip is
99.84 um (208 sites), the channel 30 um and the east strip 100 um, rounded up to
the 0.48 um site. The core holds two slices and the 200 um spine, rounded up to
whole 3.78 um rows, and a supply margin of 34.02 um (nine rows) lies north and
south of it.

.. code-block:: text

   die width  = 99.84 + 2 w + 30 + 100          (to 0.48 um)
   die height = 2 x 34.02 + 2 h + 200           (to 3.78 um)
   free core  = w x 3.78 x rows - 638,444 um2   (SRAMs and their halos)
   h          = 3.78 x (rows + 2)

A die of 1.4:1 and at most 7 mm2 is at most 3130 x 2236 um, which allows a slice
of at most 1450 x 984 um. The width stays a multiple of 2.4 um, so that the
supply strap step (w + 30) / 40 lies on the manufacturing grid, and the height
is 258 rows and two margin rows. The first run at this outline had 490,055 um2
of cells after the clock tree (before the fix of run 6), which is 63.2% of the
free core. Every larger slice at 1.4:1 passes 7 mm2, so this outline is the
closest to 62% that the die plan allows.

.. list-table::
   :header-rows: 1

   * - Slice (um)
     - Die (um)
     - Die area (mm2)
     - Aspect
     - Free core (um2)
     - Final utilization
   * - 1502.4 x 937.44 (run 3)
     - 3234.72 x 2143.26
     - 6.933
     - 1.509
     - 758,608
     - 63.1%
   * - 1430.4 x 982.80
     - 3090.72 x 2233.98
     - 6.905
     - 1.384
     - 756,539
     - 63.3%
   * - 1449.6 x 982.80 (chosen)
     - 3129.12 x 2233.98
     - 6.990
     - 1.401
     - 775,264
     - 61.8%
   * - 1471.2 x 997.92
     - 3172.32 x 2264.22
     - 7.183
     - 1.401
     - 818,574
     - 58.5%

Final utilization is the 478,891 um2 of cells of the routed slice of run 7
over the free core. The die figures follow the top floorplan as it stands and
move if its margins change.

Column and pocket
-----------------

The column of four SRAMs is 927.36 um tall and stands at the outer corner, 4.4
um below the north edge, so that the 41.6 um of extra rows lies between the
column and the pins. The gap of 4.4 um keeps the top rail of the last full row
clear of the SRAM halo. At 5.0 um the grid gave that rail no via along 830 um::

    [WARNING PDN-0257] Rails beside macro memory\[0\].bank.sram.macro have no via up over
    two pitches of the straps: VDD (0.0000, 45.1400) - (829.7700, 45.5800) on Metal1

The first placement at the new outline filled the rows below the column like
any others. These rows are closed on Metal1 to Metal4 by the SRAM above them,
so every wire of their cells left by their east end, and the global router
overflowed there::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill,
    up to 200% near (619.2, 57.6) um.

A soft placement blockage now keeps the placer out of the pocket below the
column (0 to 792.78 um by 3.78 to 46.04 um, about 33,000 um2). It holds 9
buffers and fill, so the logic region outside it runs at about 64.5%. The
pins stay east of the column, from x 804.96 to 1437.60 um, now spread over the
whole range (2.30 um apart on average) instead of at a fixed stride.

.. list-table::
   :header-rows: 1

   * - Placement of the pocket
     - Congestion markers, global route
     - In the pin channels
   * - Cells placed there, no clock tree
     - 1732
     - 163
   * - Cells placed there, clock tree built
     - 3967
     - 672
   * - Soft blockage, clock tree built
     - 926
     - 710

The remaining markers of the last row came from the clock tree and are the
subject of run 6.

Not checked
-----------

The die figures come from the top floorplan script as read, not from a top
run at this outline. The pocket keeps its 33,000 um2 in the utilization figure
as the plan defines it, although it holds no logic.

Spares 2: cluster places in the top
===================================

On the layouts of commit bbc0b67 the spare report failed its ``spare places``
item at both tops, and passed at both slices::

    kelpfish_lpm8: FAIL spare places: 1 clusters away from their place (tolerance 20.0 um): ring at (1902.2, 1050.4) is 24.7 um from the centre of its 230 anchor registers
    kelpfish_lpm:  FAIL spare places: 1 clusters away from their place (tolerance 20.0 um): t04_02 at (1576.2, 1028.1) is 77.4 um from its tile

The spares were not pushed off their points by the legalizer. The spare
script ran after global placement and took each cluster's point from the
registers' global places. At that moment the 230 ``u_ring_node`` registers of
the 8-port top had their centre at (1901.8, 1049.2) um, with 13 of them below
the spine and the lowest at y = 292 um, over a slice. The legalization that
followed moved those 13 into the spine and the centre to (1902.5, 1074.4) um,
while the ring cluster stayed where it was dropped. In the 24-port top, global
placement left at least four registers in tile t04_02 (x 1251.6 to 1564.5 um,
y 652.8 to 962.2 um), which is all slice and channel blockage with no row. The
cluster anchored on one of them was legalized onto the nearest spine rows.

The top now plans its clusters from a trial legalization of the logic, which
is undone before the spares are placed. Each spare, tie cell and spare gate
then takes the free site nearest its cluster's point, clear of macros, halos,
blockages, fixed cells and the spares already placed, inside its fence for a
channel cluster and outside every fence otherwise, and is fixed. The logic is
legalized once, around the fixed spares, as before. Tile t04_02 keeps no
register after the trial, so the 24-port top has 18 tile clusters again, as
in the plan's table. The setting is ``spare_sites`` in the top's settings.

The slices keep their flow. Two trials of the same there gave these finals
(the second undid the trial legalization, the first kept it):

.. list-table::
   :header-rows: 1

   * - Slice
     - bbc0b67 setup, slow
     - Trial legalization kept
     - Trial undone
   * - ``lpm_slice``
     - +0.432 ns
     - +0.256 ns, ``dlygate4sd3_1`` reach failed at 2 channel registers
     - +0.233 ns, 7 reach kinds failed at up to 5 channel registers
   * - ``lpm_slice8``
     - +0.319 ns
     - +0.273 ns, 4 reach kinds failed at ``memory[1].bank.read_data[24]``
     - +0.224 ns, report passing

With ``spare_sites`` left off the slices' final DEFs are byte-equal to those
of bbc0b67.

Results
-------

Spare report on the final databases of commit 02a9e84 (``make check-spares``
for each product). Every item passed at all four levels:

.. list-table::
   :header-rows: 1

   * - Level
     - ``spare places`` at bbc0b67
     - ``spare places`` at 02a9e84
   * - ``lpm_slice``
     - PASS, 34 clusters within 20.0 um
     - PASS, 34 clusters within 20.0 um
   * - ``kelpfish_lpm``
     - FAIL, t04_02 77.4 um from its tile
     - PASS, 19 clusters within 20.0 um (ring 0.4 um off, 10.1 um before)
   * - ``lpm_slice8``
     - PASS, 20 clusters within 20.0 um
     - PASS, 20 clusters within 20.0 um
   * - ``kelpfish_lpm8``
     - FAIL, ring 24.7 um off
     - PASS, 20 clusters within 20.0 um (ring 1.6 um off)

``make check-spares-bad`` still fails each of its seven cases as it should, in
both products. Timing of the tops (final reports, and the sign-off command's
``slack`` and ``electrical`` groups, which both passed):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup, slow, bbc0b67
     - Setup, slow, 02a9e84
     - Hold, fast, bbc0b67
     - Hold, fast, 02a9e84
   * - ``kelpfish_lpm``
     - +1.546 ns
     - +1.560 ns
     - +0.056 ns
     - +0.054 ns
   * - ``kelpfish_lpm8``
     - +1.178 ns
     - +0.786 ns
     - +0.067 ns
     - +0.061 ns

The 8-port top lost 0.39 ns of setup on the path that was already its worst,
from ``u_update.table_valid[1]`` to ``u_clock_reset.domain_enable[2]``, about
950 um along the spine through nets of 1.3 to 1.5 ns slew at the slow corner.
Its cells stand within 4 um in x and y of their earlier places. The data path
is 0.25 ns slower, with two cells a size smaller (``sg13g2_nor4_1`` and
``sg13g2_nor2_1`` for the ``_2`` sizes), and the launch clock is 0.16 ns later
(3.023 ns at bbc0b67)::

                       0.088    0.001    3.182 ^ u_update.table_valid[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                         9.515   data arrival time
                       0.095    0.001   10.762 ^ u_clock_reset.domain_enable[2]$_DFF_PP1_/CLK (sg13g2_sdfrbpq_1)
                                         0.786   slack (MET)

Layouts of the 8-port top that differ only in the spares' placement start the
hold stage with +0.83 to +1.23 ns of setup on its extraction. In the three
whose worst path was read (bbc0b67, the trial kept with spares on sites, and
02a9e84) it runs from a ``u_update.table_valid`` register to
``u_clock_reset.domain_enable[2]``, so its slack follows small changes of
sizing and tree rather than the spares themselves:

.. list-table::
   :header-rows: 1

   * - Spare placement in the top
     - Setup, slow, hold stage start
     - Outcome
   * - As in bbc0b67
     - +1.231 ns
     - ring 24.7 um off
   * - Trial legalization kept, spares on sites
     - +0.933 ns
     - hold stage stopped: clock rounds left +0.821 ns against a floor of +0.833 ns
   * - Trial legalization kept, spares legalized with the logic
     - +0.829 ns
     - hold stage stopped the same way (+0.673 ns)
   * - No trial, registers over keep-outs left out of the ring's centre, spares on sites
     - +1.169 ns
     - ring 23.5 um off, 20 um east
   * - Trial undone, spares on sites (02a9e84)
     - +0.876 ns
     - final +0.786 ns, report passing

Not checked: the full sign-off command, the own checks other than the spare
report, and DRC, LVS and antenna of the new top layouts. Each row above is a
single run.

Not kept
--------

The fix was merged and laid out with the rest of the flow at commit 55708c1,
on both products with their own checks. The spare report passed there, but
the 24-port top's flat skew at slow rose to 0.759 ns (limit 0.7), its latest
sink a spare flop (``spare_t09_04_sdfrbp_1_1`` at 3.753 ns), and the flat hold
at the input ports fell to 0.059 ns (24-port) and 0.066 ns (8-port) against
0.075 ns, with the decap target of the 24-port top off its band (busiest copy
15.31 mW). The change was taken out again (commit b4d5172), and the spare
places item stays a listed miss of release 2.3 at the tops, where the
clusters are placed from the registers' global places.

============== =============================== ===============================
Figure         Without the fix (trial B)       With the fix (55708c1)
============== =============================== ===============================
24-port flat   0.424 ns                        0.759 ns
skew, slow
8-port flat    0.494 ns                        0.611 ns
skew, slow
Input hold,    0.080 and 0.078 ns              0.059 and 0.066 ns
fast (24, 8)
Spare places   t04_02 77.4 um (24-port), ring  pass at both tops
               24.7 um (8-port)
============== =============================== ===============================

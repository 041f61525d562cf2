Decap cells and the kit's DRC on the slice
==========================================

The slice of release 2.0 was filled with filler cells only, for the stated
reason that the decap cells break the Metal1 spacing rule next to some cells.
No run stood behind that reason. This run places sg13g2_decap_8 and
sg13g2_decap_4 in copies of the release 2.0 slice databases, after and before
the detailed route, and checks each layout with the kit's decks. No rule fails
outside the SRAMs in any case, and no decap breaks a rule beside any cell.

Cases
-----

Each case starts from a copy of a database of the release 2.0 build:

* ``after`` takes the routed database and runs ``filler_placement`` with the
  decaps first in its list and the four filler cells after them, as the old
  fill stage would have done.
* ``after-all`` takes the routed database and gives ``filler_placement`` the
  decaps with sg13g2_fill_2 and sg13g2_fill_1 only, so that the decaps take
  every gap of four sites or more.
* ``before`` takes the globally routed database and places the decaps as
  ``after-all`` does. The small fillers are taken out again and the decaps are
  locked. The route stage's detailed route, repair on the routed wires and
  antenna step follow on 8 threads, and then the filler cells of the fill
  stage.

``filler_placement`` places the widest cell that fits first, whatever the
order of its list, so in ``after`` sg13g2_fill_8 took most gaps and the decaps
only what was left. No decap fits a gap of one to three sites, and
``filler_placement`` stops on a gap that it cannot close, which is why the
small fillers go in with the decaps. ``before`` uses ``filler_placement``
rather than ``insert_decap``, to put as many decaps as possible beside as many
cells as possible.

Each case is merged to GDS by the slice's merge script with the slice's
arguments. The sign-off command runs two decks on the slice, the kit's main
deck (``ihp-sg13g2.drc``) and its extra rules (``sg13g2_maximal.drc``), with
``run_mode=flat`` and ``no_recommended=false``, on a copy of the GDS in which
each SRAM is a black box, and it splits each deck into several runs. Here the
main deck runs once on the whole merged GDS with the SRAMs in it, on 4
threads, and markers inside an SRAM outline are counted apart. The extra rules
had not ended after two and a half hours on the whole GDS, so they were run by
hand in KLayout, on 4 threads, on a copy of each GDS in which every SRAM keeps
only the metal and NWell shapes that touch a band of 3 um inside its outline.
The router's own check (``drt::check_drc``) runs on each final database::

    make -f Makefile -f flow/decap_case.mk DECAP_FROM=/var/cache/kelpfish/rel20/lpm_slice \
      DECAP_BUILD=/var/cache/kelpfish/decap-drc decap-drc decap-drc-bad

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``after``
     - ``after-all``
     - ``before``
   * - Decaps (decap_8, decap_4)
     - 2,213 (377, 1,836)
     - 14,137 (11,576, 2,561)
     - 19,985 (16,555, 3,430)
   * - Decap area, share of the free core (693,344 um2)
     - 18,113 um2, 2.6%
     - 165,611 um2, 23.9%
     - 235,155 um2, 33.9%
   * - sg13g2_fill_2 cells
     - 4,007
     - 23,024
     - 3,935
   * - Main deck, markers outside the SRAMs
     - 0
     - 0
     - 0
   * - Extra rules, markers (SRAMs cut to their edges)
     - 0
     - 0
     - 0
   * - Main deck, markers inside the SRAMs (``metal1_pin_Offgrid``)
     - 4,096
     - 4,096
     - 4,096
   * - Router check, violations
     - 0
     - 0
     - 0
   * - Metal1 of the signal routes, first detailed route
     - 32,625 um
     - 32,625 um
     - 10,718 um
   * - Layout, main deck, extra rules on the cut copy (wall time)
     - 4 s, 2,135 s, 2,105 s
     - 3 s, 2,388 s, 2,386 s
     - 45 s, 2,007 s, 2,327 s

The extra rules found nothing, and with the main deck's report the marker
reading counts 862 rules run, as many as the sign-off command ran on the
release slice. The
only markers of the main deck lie inside the four SRAMs. They are the
1,024 vertices of the 256 Metal1 pin shapes of each macro's own layout that
lie off the 5 nm grid, which the sign-off command does not check inside a black
box. The report of ``before`` reads::

    rule metal1_pin_Offgrid: 0 outside the SRAMs, 4096 inside them
    PASS decap before: no marker outside the SRAMs, 4096 inside them; 590 rules run

A marker in the deck's own report reads::

    <value>edge-pair: (768.859,820.66;768.859,820.66)/(768.859,820.66;768.859,820.66)</value>

Cause
-----

The kit's cells keep their Metal1 at least 0.105 um from the cell edge
(sg13g2_and2_1), and the decaps keep theirs 0.13 um (sg13g2_decap_4) and
0.155 um (sg13g2_decap_8) from it, measured on the kit's GDS with the rails
left out. Abutted cells therefore stand at least 0.235 um apart in Metal1 in
every orientation, above M1.b (0.18 um) and M1.e (0.22 um). In ``before`` the
decaps abut 50 of the 53 logic cell types of the slice, in 540 pairs of cell
type and orientation, and no rule fails. A decap breaks no rule by where it
stands.

What a decap can meet after routing is the router's Metal1, the jogs and the
Via1 landing pads that it puts in free sites. Laid over the routed wires of
release 2.0 (KLayout, the decaps of the DEF of ``before`` on the release GDS),
6,924 of the 19,985 decap sites of ``before`` would have met them. 6,480
decaps would overlap a wire or pad, which is a short to a signal net, and 444
would stand closer than 0.18 um (0.005 um at the closest), which is M1.b. The
placement on the routed database put no decap on such a site (0 of 14,137 in
``after-all`` by the same overlay). It left those sites to sg13g2_fill_2, of
which it placed 23,024, against 3,935 in ``before``, where the decaps had
nearly the same free sites before routing. The hazard is the wire, not the
neighbouring cell, and only a decap placement after routing that does not see
the wires runs into it.

Locked before the detailed route, the decaps are obstructions to the router,
which keeps its Metal1 clear of them. Its Metal1 fell from 32,625 um to
10,718 um and its vias rose from 175,175 to 178,781. It ended with no
violation after its third pass (the release after its second), and the repair
on the routed wires still placed 1 buffer and 6 hold buffers among the locked
decaps.

Bad input
---------

``make decap-drc-bad`` puts a Metal1 box of 0.16 by 0.5 um, on a net of its
own, 0.1 um east of the VDD finger of one sg13g2_decap_8 in ``after``. The
router's check reports 3 violations there (spacing to VDD and to VSS, and
minimum area), and the main deck 2 markers of M1.b, which fail the case::

    marker M1.b (785.515, 5.305) - (785.615, 6.105) um: cell sg13g2_decap_8 FILLER_0_1632; wire Metal1 decap_plant
    marker M1.b (785.775, 5.396) - (785.945, 5.649) um: cell sg13g2_decap_8 FILLER_0_1632; wire Metal1 decap_plant
    FAIL decap planted: 2 markers outside the SRAMs, 4096 inside them; 590 rules run

A missing report fails the case as well.

Flow
----

Decaps are placed before the detailed route and locked, and the fill stage
places filler cells only, after routing. The route stage now does this with
``insert_decap`` (320 pF for ``lpm_slice``), which places fewer decaps than
``before`` and locks them ahead of the router in the same way. Where
``filler_placement`` places decaps, its list must leave out sg13g2_fill_8 and
sg13g2_fill_4. A decap placement after routing is clean here only because the
placement left out every site that meets a wire.

Not checked
-----------

The density rules and LVS were not run, and the SRAM interiors are not
judged. The extra rules ran only on the copies with the SRAMs cut to their
edges, outside ``make``. The route stage's ``insert_decap`` was not run here,
and timing was not judged beyond the route stage's own repair in ``before``.
The wall times were taken while other runs loaded the machine.

The release 2.1 layouts, whose route stage places the decaps by
``insert_decap``, pass the sign-off command's DRC at all four levels (Release
2.1).

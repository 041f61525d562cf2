Kelpfish-LPM integration notes
==============================

Kelpfish-LPM is delivered as one hard block, ``kelpfish_lpm``, of about
2.95 x 2.11 mm with four ``lpm_slice`` partitions and sixteen SRAMs inside. It
takes headers from the ingress parser on its west edge, returns results at the
east end and is configured over the register ring on its south edge. Ports and
registers are specified in the Kelpfish-LPM interface, and the structure in the
Kelpfish-LPM design plan.

Views
-----

``make views`` writes the hand-off views of each level to ``build/views/<level>/``,
with ``<level>`` being ``kelpfish_lpm`` or ``lpm_slice``. Corners are
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

=========== ============================== =================================================
View        Files                          Notes
=========== ============================== =================================================
GDS         ``<level>.gds``                The top's GDS has the slices and SRAMs merged in
LEF         ``<level>.lef``                Abstract with pins and obstructions
Liberty     ``<level>_<corner>.lib``       One per corner
Netlist     ``<level>.v``                  The top's netlist instantiates ``lpm_slice``
SPEF        ``<level>_<corner>.spef``      One per corner, each level on its own
SDC         ``sdc/<level>/<mode>.sdc``     In the repository, modes ``func``, ``shift``, ``capture``
=========== ============================== =================================================

Placement
---------

The block is placed R0. MX is also possible, with the south pins then on the
north edge. It uses every metal layer up to TopMetal2, so nothing of the chip
may route over it.

====================== ==================================================================
Edge                   Pins
====================== ==================================================================
West                   ``hdr_valid``, ``hdr_ready``, ``hdr_data``, ``hdr_tag``, ``hdr_port``, spread over the edge
East, at the spine     ``res_valid``, ``res_ready``, ``res_tag``, ``res_data``
South, centre          ``clk``, ``rst_n``
South                  ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
North                  Supply taps only
====================== ==================================================================

Port timing assumes a ``sg13g2_buf_4`` driver and a 20 fF load on every pin.
Header inputs and ``res_ready`` must arrive within 3.2 ns of the ``clk`` edge.
``hdr_ready`` and the result outputs are valid 4.0 ns before the next edge, which
leaves the receiver 4.0 ns. The ring pins have 18 ns outside the block in each
direction, on ``ring_clk``.

Supply
------

``VDD`` and ``VSS`` are fed at five taps per rail on each of the north and south
edges, twenty taps in all. The taps sit on TopMetal2 buses that run along those
edges and feed TopMetal2 straps running north to south over the whole die. The
chip grid must connect to every tap and keep the kit's 5 um spacing between wide
TopMetal2 lines there. The block draws about 100 mA per rail at full load
(estimate). Its own drop, measured from the taps, is at most 1.6% at full load,
so the chip grid's drop to the taps is not part of that figure.

Clocking
--------

``clk`` (125 MHz) enters at the centre of the south edge and ``ring_clk``
(25 MHz) is asynchronous to it. The insertion delay from the ``clk`` pin to every
sink is at most 5.1 ns, with a skew of at most 0.7 ns, so that the chip tree can
balance the block against the parser and the forwarding logic on either side.
The Liberty views carry the measured latency of ``clk``. The block gates its own
clocks and needs no gating from the chip.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are synchronized inside.
Their minimum lengths, the order rules and what each reset alone clears are
given in the Kelpfish-LPM interface (Resets). Both clocks must run for the
release to take effect. At power-up both resets are held low together for at
least the minimum length and released in any order. After the release:

1. ``hdr_ready`` rises 8 core cycles after the synchronized release of ``rst_n``.
2. Software reads ``RING_STATUS``. If the core-reset bit is set, it writes 1 to
   bit 0 of ``RING_CTRL``. Every other write is answered error until then.
3. Software waits until ``RING_STATUS`` bit 2 shows the commit count loaded
   before it commits.

After a core reset the table-valid bits are clear, so every lookup misses until
the tables are loaded again and committed.

Loading a table
---------------

After a core reset version 0 is current and neither version has a valid table,
so the first table goes into version 1. In general the next table is written
into the version that ``COMMIT_STATUS`` bit 17 does not show as current.

1. Write ``TADDR`` with the first word pointer.
2. Write ``TDATA`` twice for each word, bits 63:32 first. The pointer advances
   after the second write.
3. Write the root bases of the inactive version (``ROOT_BASE0`` or
   ``ROOT_BASE1``).
4. Write ``COMMIT`` with the table-valid flags of the new version.
5. Read the commit's number from ``RING_STATUS`` bits 15:8.
6. Poll ``COMMIT_STATUS`` until bit 16 is set and bits 15:8 equal that number.
   Only then may words that only the retired version reaches be rewritten.

A write answered retry was not performed. After a retry on ``TDATA`` or
``COMMIT``, both are answered retry until ``TADDR`` is written again, so software
restarts the burst at the address it writes. A ``COMMIT`` answered retry is
repeated. Tables must be built to the builder rules of the Kelpfish-LPM
interface (Table format) for the specified rates to hold.

BIST
----

BIST runs on one slice at a time while the other three carry the traffic.

1. Clear the slice's bit in ``SLICE_CTRL``.
2. Poll ``SLICE_STATUS`` until the slice shows empty.
3. Write ``BIST_CTRL`` with the slice number and the start bit. Bank bits set in
   bits 11:8 invert the expected data of those banks, which shows that a
   failure is reported.
4. Check that ``SLICE_STATUS`` bit 17 (start rejected) is clear, then poll bit 16
   until BIST is done, about 82 us later.
5. Read the slice's four fail bits in ``BIST_RESULT``.
6. Write the complete next table and commit it with the full-reload flag. The
   slice is stale until such a commit, and only writes made after its BIST
   ended count toward it.
7. Set the slice's bit in ``SLICE_CTRL`` again.

The other version's words in that slice still hold BIST patterns after step 6,
so the table after that must also be written in full before it is committed.

Test
----

``test_mode`` is held at 1 in the test modes and at 0 in mission mode.
``scan_en`` selects shift. Twelve chains shift at 25 MHz on ``clk``, with the
ring domain clocked from ``clk`` and ``ring_clk`` unused. The chain pins are
numbered in the Kelpfish-LPM interface (Top ports). The reset synchronizers are
bypassed in test modes, so ``rst_n`` and ``ring_rst_n`` must be held high while
the chains shift. The chain order and lengths are written with the layout of
each level.

Status
------

The block is not signed off yet.

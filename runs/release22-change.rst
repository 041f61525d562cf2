Release 2.2 change: the target check as a metal-only change at both tops
=======================================================================

The target check of duplicate-address solicitations (commit 08a500e) was made
on the base layers of release 2.1 at ``kelpfish_lpm`` and ``kelpfish_lpm8``
with eight spare cells each, on Metal1 to Metal5 and their vias. No cell was
added, moved or removed, and both tops kept their worst setup and hold slack.
The figures below come from the flow at commit f8daaa4 in one build folder,
with ``make slice-build top-build`` for each product; the sign-off record of
the release is in run record Release 5.

Base
----

``make base-hashes`` checked release 2.1 (0661c9e) out into an empty folder,
built the layouts of both products there and wrote the SHA-256 of the four
final DEFs into ``eco/release22/base.sha256``. The same four DEFs of the
release 2.1 build itself hash alike, so release 2.1's layout flow repeats to
the byte. In the flow of f8daaa4 the base of each top, built from release
2.1's RTL taken from its commit, and each slice compare equal:

.. list-table::
   :header-rows: 1

   * - Level
     - SHA-256 (first 16 digits)
     - Release 2.1 build
     - Clean rebuild at 0661c9e
     - Flow at f8daaa4
   * - ``lpm_slice``
     - ``e5aa2ad23ac99c35``
     - equal
     - equal
     - equal (``slice-base``)
   * - ``kelpfish_lpm``
     - ``38dcbaf47fae0565``
     - equal
     - equal
     - equal (``top-base``)
   * - ``lpm_slice8``
     - ``d01f8341307835e4``
     - equal
     - equal
     - equal
   * - ``kelpfish_lpm8``
     - ``e17d69daeb5df635``
     - equal
     - equal
     - equal

The comparison was seen failing twice. With the base RTL taken from 08a500e,
this release's RTL, in place of release 2.1's (``make top-base
BASE_RELEASE=08a500e`` in a fresh build folder)::

    FAIL base kelpfish_lpm: .../kelpfish_lpm-base/final.def has SHA-256 c5c50ac371d98f7c, release 2.1's final DEF has 38dcbaf47fae0565

and ``make base-hash-bad``, on the base DEF with one cell moved by a site
(``ac60a639ce766902``).

Spares and wiring
-----------------

The change stage took 8 s at each top. Distances are from the centre of the
cells that each spare joins.

.. list-table::
   :header-rows: 1

   * - Gate
     - ``kelpfish_lpm``
     - um
     - ``kelpfish_lpm8``
     - um
   * - NAND2, bits 56 and 57
     - ``spare_t00_02_nand2_1_0``
     - 87.6
     - ``spare_t00_02_nand2_1_0``
     - 68.8
   * - NAND2, bits 58 and 59
     - ``spare_t00_02_nand2_1_1``
     - 110.6
     - ``spare_t00_02_nand2_1_1``
     - 78.4
   * - NAND2, bits 60 and 61
     - ``spare_t00_03_nand2_1_0``
     - 154.8
     - ``spare_t00_03_nand2_1_0``
     - 166.9
   * - NAND2, bits 62 and 63
     - ``spare_t00_03_nand2_1_1``
     - 58.3
     - ``spare_t00_03_nand2_1_1``
     - 40.6
   * - NOR2, half 0
     - ``spare_t00_02_nor2_1_1``
     - 3.8
     - ``spare_t00_02_nor2_1_1``
     - 3.8
   * - NOR2, half 1
     - ``spare_t00_03_nor2_1_0``
     - 2.9
     - ``spare_t00_03_nor2_1_1``
     - 3.8
   * - Inverter, solicitation bit
     - ``spare_t00_03_inv_1_0``
     - 153.9
     - ``spare_t00_04_inv_1_0``
     - 140.3
   * - AOI21
     - ``spare_t00_03_a21oi_1_0``
     - 43.5
     - ``spare_t00_03_a21oi_1_0``
     - 45.6

The solicitation register's net had three functional loads (two NAND2 and a
NOR2B of the kind and key selection) and one scan load, the SCD pin of
``u_key_extract.stage1_ipv6``. The functional loads moved to
``stage1_solicit_checked`` and the scan load stayed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kelpfish_lpm``
     - ``kelpfish_lpm8``
   * - Cells added, removed, moved (stage, and sign-off ``frozen``)
     - 0, 0, 0
     - 0, 0, 0
   * - Nets of the change: register outputs, new nets, tie nets
     - 9, 8, 5
     - 9, 8, 6
   * - Wire added on them
     - 1,172 um
     - 1,080 um
   * - Other nets rewired by the router
     - 5 (+33 um)
     - 9 (+10 um)
   * - Changes that sign-off's ``frozen`` counts on Metal1, Metal2, Metal3, Metal4, Metal5
     - 24, 27, 24, 12, 6
     - 29, 30, 28, 21, 8
   * - Router and antenna violations after the change
     - 0, 0
     - 0, 0

The five other nets at the 24-port top and seven of the nine at the 8-port
top run to slice pins, 1 to 2.3 mm from the change. A trial on each base that
only cut and rejoined one spare input on its tie net at the east edge of the
die rewired seven nets at the 24-port top (the same five and two more) and
nine at the 8-port top (seven of the same), so the router reworks a few wires
near the slice pins in any detailed routing of these layouts. They are listed under
``except`` in both configurations (design review X7).

Timing of the changed paths
---------------------------

``make eco-paths`` timed every path from the solicitation register and the
eight target registers, flat over both levels with extracted parasitics, one
mode and corner in a session. Worst setup and hold of those paths in ns.
Every worst setup path ends at the stage-2 register
(``u_key_extract.u_stage2``), every worst hold path at a scan input.

.. list-table::
   :header-rows: 1

   * - Top, mode, corner
     - Setup, base
     - Setup, changed
     - Hold, base
     - Hold, changed
   * - 24-port, ``func``, slow
     - 3.429
     - 2.393
     - 0.516
     - 0.589
   * - 24-port, ``func``, fast
     - 5.983
     - 5.557
     - 0.182
     - 0.209
   * - 24-port, ``shift`` and ``capture``, slow
     - 35.429
     - 34.393
     - 0.516
     - 0.589
   * - 24-port, ``shift`` and ``capture``, fast
     - 37.983
     - 37.557
     - 0.182
     - 0.209
   * - 8-port, ``func``, slow
     - 4.960
     - 3.466
     - 0.552
     - 0.594
   * - 8-port, ``func``, fast
     - 6.610
     - 6.013
     - 0.195
     - 0.211
   * - 8-port, ``shift`` and ``capture``, slow
     - 36.960
     - 35.466
     - 0.552
     - 0.594
   * - 8-port, ``shift`` and ``capture``, fast
     - 38.610
     - 38.013
     - 0.195
     - 0.211

The worst setup path after the change starts at target bit 58 (24-port) or
56 (8-port) and runs through ``stage1_target_half_0``, whose 342 um of wire
join clusters ``t00_02`` and ``t00_03``, to the key select and
``u_stage2.out_data``. It keeps more than its share of the period: the tops'
worst setup slack (1.721 ns and 1.408 ns at slow in the flow's timing) lies
elsewhere. At the 24-port top it did not move. At the 8-port top the same
path, from ``u_spine_pipe.bist_start_mid[2]`` to a clock gate, has 1.408 ns
against 1.396 ns on the base, and the 0.012 ns was not traced. The worst hold paths of these registers
are scan paths, whose slack grew with the load of the change. At the stage-2
register the worst hold, from target bit 63 through the key select, went from
0.699 to 0.786 ns at slow and from 0.252 to 0.286 ns at fast in every mode
(24-port).

Equivalence and scan
--------------------

``make top-eq`` proved each changed top equal to this release's RTL
(``EQUIVALENT``, 10,797 and 9,170 decaps dropped). ``make top-eq-bad`` ran the
same job against release 2.1's RTL at each top. It ended after about 12
minutes at 24 ports and 10 at 8 ports, with 130 points that differ (the
stage-2 data bits) and the spare gates of the change as the suspects, but
without a trace, so the checker called it inconclusive (design review X9).

Scan shift and scan capture ran on the changed netlists, with the netlist
synthesized from this release's RTL as the capture reference, and passed at
both tops. To see that shift covers X5, the change was run once more with the
scan load moved behind the new gates too. The shift check then failed::

    FAIL scan chain 3 from scan_in[11] to scan_out[11]: 1324 flops, 1 lockup latches, 2930 bits compared, 3 wrong, no length within 64 of the listed one matches

Not checked
-----------

* The trial change with the scan load moved was not run through equivalence,
  which holds scan enable at 0 and would not see it.
* The equivalence job against release 2.1's RTL does not end in a trace.
* No dynamic drop analysis; the change adds eight cells' switching to the
  top's static drop, which sign-off measures.

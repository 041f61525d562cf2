Release 2.2: target check of duplicate-address solicitations
=============================================================

From release 2.2 a Neighbor Solicitation is kind 3 only if the first byte of
its target (byte ``L+48``) differs from 0xFF (interface specification, key
kinds). Release 2.2 takes the change on the base layers of release 2.1 at both
tops, ``kelpfish_lpm`` and ``kelpfish_lpm8``, with spare cells and new wiring on
Metal1 to Metal5. The slices are release 2.1's.

The change drives the functional loads of the solicitation register
``u_key_extract.stage1_solicit`` from

    stage1_solicit & ~&stage1_target[63:56]

built from eight spares of the two clusters beside the stage-1 registers:

.. list-table::
   :header-rows: 1

   * - Gate
     - Inputs
     - Output net
   * - 4 x ``sg13g2_nand2_1``
     - target bits 56/57, 58/59, 60/61, 62/63
     - ``stage1_target_pair_0_n`` to ``stage1_target_pair_3_n``
   * - 2 x ``sg13g2_nor2_1``
     - pairs 0/1 and 2/3
     - ``stage1_target_half_0``, ``stage1_target_half_1``
   * - ``sg13g2_inv_1``
     - ``u_key_extract.stage1_solicit``
     - ``stage1_solicit_n``
   * - ``sg13g2_a21oi_1``
     - A1, A2 the halves, B1 ``stage1_solicit_n``
     - ``stage1_solicit_checked``

The registers are scan flip-flops with a true output only, so the inverter
stands in for an inverted register output. The scan input of the next
flip-flop in the chain stays on the register's own net, so the chains shift as
before.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``change.tcl``
     - The netlist change: registers found by their RTL names, loads split into functional and scan, each spare the
       nearest free one of its kind to the cells that it joins
   * - ``base.sha256``
     - SHA-256 of the final DEFs of release 2.1's four levels from a clean checkout of its commit, written by
       ``make base-hashes`` (``scripts/base_hashes.py``)

Building
--------

``make top-final`` builds the base in ``build/TOP-base``: every layout stage of
the top, with the present scripts, from release 2.1's RTL taken out of that
release's commit into ``build/base-rtl``. The base's final DEF must equal the
hash in ``base.sha256`` (``top-base``), as must each slice's (``slice-base``).
The change stage then runs ``scripts/eco_stage.tcl`` with ``change.tcl`` on a
copy of the base's routed database and writes this release's top into
``build/TOP``: ``final.odb``, ``final.def``, ``final.v``, ``wiring.rpt`` (nets
whose wiring differs from the base) and ``spares.used``. It fails on any cell
added, removed or moved, on a router or antenna violation, and on a missing
release commit. The netlist synthesized from this release's RTL
(``build/TOP/synth.v``) is the reference of the equivalence and scan checks.

Other targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-paths``
     - Slack of every path from the nine registers on the base and on the changed top, in every mode and corner
   * - ``make top-eq-bad``
     - Equivalence of the changed top with release 2.1's RTL, which must fail
   * - ``make base-hash-bad``
     - The base comparison on a DEF with one cell moved by a site, which must fail

The sign-off configuration of each top holds ``[frozen]`` with the base's DEF as
its start. Its ``except`` list names the nets of the change, the tie nets that
the used spares left, and a few nets at slice pins whose wiring the router
redoes in any detailed routing of the base.

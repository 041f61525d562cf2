Spare flop rehearsal: a spare clock gate turned on and its flop stitched into a chain
=====================================================================================

This metal-only change rehearses the use of a spare clock gate of the 24-port
slice ``lpm_slice``. Each slice holds eight shared spare clock gates
(``spare_gNN_gate``, ``sg13g2_slgcp_1``), each with GATE on its own tie-low
net ``spare_gNN_tielo_net`` and SCE on the scan enable tree. The change turns
one gate on and stitches one of its flops into a scan chain. It is a
rehearsal and never goes into a release.

The change finds every object by query:

1. The chains are walked from ``scan_in[0]`` and ``scan_in[1]`` through
   buffers, delay cells and lockup latches.
2. The spare gate is the one with a flop nearest the middle flop of a chain.
3. The link is the direct one (a flop's Q on the next flop's SCD, with no
   hold buffer between) nearest that spare flop.
4. The gate's GATE moves from its tie-low net to the enable of the clock gate
   of the previous flop, so the gate opens whenever that flop loads.
5. The spare flop takes SCD from the previous flop's Q, D, SCE and RESET_B from
   the previous flop's nets, and drives the next flop's SCD on the new net
   ``spare_flop_scan``.

The spare flop then holds a copy of the previous flop in mission mode and one
more bit of the chain in shift. Its D must differ from the link, or an SCE
left on its tie net would go unseen in shift, with the same bit on D and SCD.
The stage writes the chain list of the base with the spare flop after the
previous flop.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``change.tcl``
     - The netlist change
   * - ``lpm_slice.toml``
     - Sign-off configuration of the changed layout, with the base layout's DEF as the start of ``[frozen]``
       and the slice's three modes for ``slack`` and ``electrical``

Building
--------

The targets come from ``flow/eco.mk``. The base is any routed slice folder
with ``final.odb``, ``final.def``, ``final.v``, ``chains.txt`` and
``synth_stages``, given as ``ECO_BASE``, which is only read::

    make eco ECO=spare-flop ECO_BASE=FOLDER BUILD=OWN_FOLDER

The same three variables go to every target below.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``, ``wiring.rpt``, ``spares.used`` and ``chains.txt``;
       fails on a cell added, removed or moved and on a router or antenna violation
   * - ``eco-bad``
     - The stage on this change with one placed cell moved, which must fail
   * - ``eco-scan``
     - Scan shift through every chain of ``final.v`` against the changed chain list
   * - ``eco-scan-bad``
     - The same shift on the base netlist, on the change without its SCE lines and on the change with the used
       gate's SCE moved to its tie-low net, each of which must fail
   * - ``eco-timing``
     - Base and change extracted alike and timed through every load pin of the changed nets, in ``func``,
       ``shift`` and ``capture`` at slow and fast (``paths.txt``); fails on a slack below ``ECO_TIMING_SLACK``
       (0 ns)
   * - ``eco-timing-bad``
     - The table on the change's report with one slack made negative, which must fail
   * - ``eco-spares``
     - The spare report on ``final.odb`` with its own extraction, the changed chain list and ``spares.used``
   * - ``eco-spares-bad``
     - The same report with the used gate left out of ``spares.used``, which must fail
   * - ``eco-eq``
     - Equivalence of ``final.v`` with the unchanged RTL (scan enable held low)
   * - ``eco-signoff``
     - The sign-off command with ``ECO_SIGNOFF_GROUPS`` (``frozen,drc,lvs`` unless given)

None of these runs in CI or in ``make signoff``. The names under ``except`` in
``lpm_slice.toml`` are those of the trial base on which the change was
rehearsed, and another base renames the register and enable nets. The record
is the run record Spare flop rehearsal.

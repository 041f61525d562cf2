Spare flop rehearsal: a spare clock gate turned on and its flop stitched into chain 0
=====================================================================================

In the new base layers the 68 spare flip-flops of the 24-port slice
``lpm_slice`` stand behind eight shared spare clock gates ``spare_g00_gate``
to ``spare_g07_gate`` (``sg13g2_slgcp_1``). Each gate has GATE on its own
tie-low net and SCE on the scan enable tree, so its flops take no clock in
mission mode and shift with every other flop in test. A later change that
uses a spare flop must turn its gate on and, for the flop to be testable,
stitch it into a chain. This rehearsal makes exactly that change with metal
alone on a trial build of the new base, and checks it with the stage's own
checks, scan shift, the spare report, timing, equivalence and the sign-off
command.

The base is the slice laid out by the flow of commit 1f03b97, which this
branch carries with no change to a layout input, built with ``make
slice-build BUILD=BASE``. Its ``final.def`` has SHA-256
``1bb61274bf83...02c9d3``, byte for byte the trial layout on which the change
was first tried. Every figure below comes from a run at commit f1dfe97 on a
clean work tree::

    make slice-build BUILD=BASE
    make eco-checks ECO=spare-flop ECO_BASE=BASE/lpm_slice BUILD=OWN
    make eco-signoff ECO=spare-flop ECO_BASE=BASE/lpm_slice BUILD=OWN \
      ECO_SIGNOFF_GROUPS=frozen,routing,antenna,drc,lvs,slack,electrical ECO_SIGNOFF_CORES=8

Neither target is part of CI or ``make signoff``. ``eco-checks`` took 43 s and
``eco-signoff`` 725 s.

The change
----------

``eco/spare-flop/change.tcl`` finds every object by query. On this base it
chose the following.

.. list-table::
   :header-rows: 1

   * - Object
     - Found
     - Why
   * - Spare gate
     - ``spare_g02_gate`` (20 flops)
     - Has the spare flop nearest the middle of a chain
   * - Spare flop
     - ``spare_t07_01_sdfrbp_1_0``
     - 19.3 um from the middle flop of chain 0
   * - Previous flop
     - ``results.queue[7][17]$_DFFE_PP_``
     - Nearest direct link of chain 0, 34.7 um through the spare flop
   * - Next flop
     - ``results.queue[6][17]$_DFFE_PP_``
     - Takes the previous flop's Q on its SCD
   * - Enable
     - ``net3036``, GATE of ``clockgate$_59``
     - The clock gate of the previous flop, 64.1 um from the spare gate

The gate's GATE moved from ``spare_g02_tielo_net`` to ``net3036``, so the
spare gate opens whenever the previous flop loads. The spare flop's SCD took
the previous flop's Q, its D, SCE and RESET_B the previous flop's nets, and
its Q drives the next flop's SCD on the new net ``spare_flop_scan``. In
mission mode the spare flop holds a copy of ``results.queue[7][17]``, and in
shift chain 0 is one flop longer. The stage wrote the base's chain list with
the spare flop after the previous flop (chain 0 from 2,094 to 2,095 flops)
and ``spares.used`` with the gate and the flop::

    eco: 9 nets changed and routed again, 0 other nets rewired by the router
    eco: 0 router violations, 0 antenna violations, 0 cells added, removed or moved
    eco: 2 spares used: spare_g02_gate, spare_t07_01_sdfrbp_1_0
    eco: chain 0 lists 2095 flops

.. list-table::
   :header-rows: 1

   * - Net
     - Role
     - Wire before (um)
     - Wire after (um)
   * - ``results.queue[7][17]``
     - Link into the spare flop (was the link to the next flop)
     - 25.28
     - 39.09
   * - ``spare_flop_scan``
     - New link to the next flop
     - 0
     - 14.12
   * - ``net3036``
     - Enable, now also on the spare gate
     - 369.69
     - 383.28
   * - ``net6863``
     - Previous flop's D, now also on the spare flop
     - 115.91
     - 135.92
   * - ``net1447``
     - Scan enable, now also on the spare flop
     - 81.62
     - 88.92
   * - ``net119``
     - Reset, now also on the spare flop
     - 69.90
     - 79.62
   * - ``spare_g02_tielo_net``
     - Tie net that the gate left (its tie cell now drives nothing)
     - 12.62
     - 0
   * - ``spare_t07_01_tielo_0_net``, ``spare_t07_01_tiehi_0_net``
     - Tie nets that the flop left
     - 28.20, 32.52
     - 27.83, 32.64

``make eco-bad`` ran the stage on the same change with one placed cell moved
by a site, and the stage failed on its own count (``1 cells added, removed or
moved``).

Scan shift
----------

``make eco-scan`` shifted a random pattern through both chains of the changed
netlist against the changed chain list, and both passed::

    PASS scan chain 0 from scan_in[0] to scan_out[0]: 2095 flops, 0 lockup latches, 2159 bits compared, 0 wrong
    PASS scan chain 1 from scan_in[1] to scan_out[1]: 2095 flops, 0 lockup latches, 2159 bits compared, 0 wrong

``make eco-scan-bad`` shifted the same chain list through three bad
netlists, and each failed on chain 0.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chain 0
   * - Base, without the change
     - 1,037 of 2,159 bits wrong, shifts as 2,094 flops
   * - Change without its SCE line (the spare flop's SCE left on its tie-low net)
     - 1,317 wrong, no length within 64 flops fits
   * - Change with the spare gate's SCE moved to ``spare_g02_tielo_net``
     - 982 wrong, no length within 64 flops fits

The last case is the fault that putting every spare gate's SCE on the scan
enable tree avoids. With SCE low the gate opens in shift only in the cycles in
which ``net3036`` is high, and the spare flop holds in the others. The
equivalence job below holds scan enable at 0, so it cannot see either of the
SCE faults, and only the shift finds them.

Spare report
------------

``make eco-spares`` ran the spare report on the changed database with its own
extraction, the changed chain list and ``spares.used``, and passed every
item::

    PASS spares used: 1 spares used by the change, each driving a net with every input on a signal; 479 free
    PASS spare gates: 8 spare clock gates (at most 8), 1 of them used by the change
    PASS spare gate enables: 7 gates with GATE on their own sg13g2_tielo, 1 used by the change
    PASS spare gate scan enables: 8 gates with SCE on port scan_en through buffers
    PASS spare scan: none of the 4190 chain members in chains.txt is a free spare, and 1 used by the change stand in them (spare_t07_01_sdfrbp_1_0)

The first run failed ``spares used`` on the spare flop's open ``Q_N``,
because the item wanted every output of a used spare to drive a net. A used
spare now needs one driving output, and one with none is still reported by
its open output pins, so all seven cases of ``make check-spares-bad`` still
fail as they should on the base. ``make eco-spares-bad`` ran the report with the gate
left out of ``spares.used``, and it failed::

    FAIL spare gate enables: spare_g02_gate/GATE is on net3036, driven by sg13g2_buf_1 rebuffer3036, not by a sg13g2_tielo alone, spare_t07_01_sdfrbp_1_0 is used by the change, but spare_g02_gate, which clocks it, is not

Timing of the changed paths
---------------------------

``make eco-timing`` extracted the base and the change in the same way as the
final stage does and timed the worst path through every load pin of the nine
nets, in ``func``, ``shift`` and ``capture`` at slow and fast (192 slacks of
the change, none below 0 ns). The table gives the pins that the change
touched, setup at slow and hold at fast, in ``func`` and, for the scan links,
``shift``. Slack is in ns, and a dash marks a pin with no path (a tie net).

.. list-table::
   :header-rows: 1

   * - Pin
     - Check
     - Mode
     - Before
     - After
   * - ``spare_g02_gate/GATE``
     - setup, slow
     - ``func``
     - -
     - 2.270
   * - ``spare_g02_gate/GATE``
     - hold, fast
     - ``func``
     - -
     - 0.711
   * - ``clockgate$_59/GATE``
     - setup, slow
     - ``func``
     - 2.635
     - 2.617
   * - ``spare_t07_01_sdfrbp_1_0/D``
     - setup, slow
     - ``func``
     - -
     - 1.873
   * - ``results.queue[7][17]$_DFFE_PP_/D``
     - setup, slow
     - ``func``
     - 1.951
     - 1.928
   * - ``spare_t07_01_sdfrbp_1_0/SCD``
     - hold, fast
     - ``shift``
     - -
     - 0.178
   * - ``results.queue[6][17]$_DFFE_PP_/SCD``
     - hold, fast
     - ``shift``
     - 0.172
     - 0.098
   * - ``results.queue[6][17]$_DFFE_PP_/SCD``
     - setup, slow
     - ``shift``
     - 38.979
     - 39.026

The worst setup through the changed pins fell from 1.905 to 1.873 ns at slow
in ``func``, at the spare flop's D. The worst hold fell from 0.172 to 0.098 ns
at fast, on the new link from the spare flop to the next flop. The spare
flop's clock comes from the spare gate's own branch and reaches its pin at
0.716 ns at fast, while the next flop's reaches its pin at 0.817 ns through
``clockgate$_52``. The link has almost no wire, so the spare flop's launch
leads the next flop's capture by the 0.10 ns between the branches. The
sign-off command read the same figure, 0.0976 ns, as the worst hold of the
whole changed slice in every mode at fast (the base's final timing report
gives +0.101 ns). ``make eco-timing-bad`` fed the table one slack made
negative, and it failed (``func slow setup _16520_/B1 -0.010 ns, below 0.000
ns``).

Equivalence and sign-off
------------------------

``make eco-eq`` proved the changed netlist equal to the unchanged RTL, with
scan enable held at 0 and the base's synthesis stages as hints (exit 0).
Since the spare flop's only load is a scan input, the proof shows that the
change leaves mission mode alone, and nothing more.

``make eco-signoff`` ran seven groups of the sign-off command, and all passed
(``SIGNOFF PARTIAL`` since the others were left out). ``frozen`` read
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0
and ``nets_rerouted`` 9, with the nine nets above under ``except``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Time (s)
   * - ``frozen``
     - 14 of 14 items
     - 135
   * - ``routing``
     - 6 of 6, 0 of 21,394 signal nets open, 0 violations
     - 193
   * - ``antenna``
     - 1 of 1
     - 22
   * - ``drc``
     - 3 of 3, 862 rules, 0 markers (density not checked)
     - 723
   * - ``lvs``
     - 10 of 10 (the SRAM a black box)
     - 291
   * - ``slack``
     - 63 of 63, setup +0.325 ns, hold +0.098 ns
     - 88
   * - ``electrical``
     - 28 of 28
     - 73

Failed or not checked
---------------------

The new link's hold of +0.098 ns at fast passes the sign-off limit of 0 but
misses the slice flow's hold margin of 0.1 ns by 2 ps, and it is now the
slice's worst hold. A release change would stitch the flop with more room, for
example through the cluster's spare delay cell, which was not tried here.

The power of the turned-on gate and its 20 flops was not measured. Scan
capture, the testbench and the flat checks with the top were not run on the
changed netlist. The ``[frozen]`` names belong to this base, and another base
renames the enable and data nets. A first run read its base from a build
that a later flow laid out again during the rehearsal. There the change
chose the same objects with the data net named ``net6823``, and the spare
report failed its decap item (309.988 pF against 320.0 pF), which the change
does not touch. That run was discarded, and the base was built from this
branch instead.

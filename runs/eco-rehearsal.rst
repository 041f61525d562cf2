ECO rehearsal: res_result[0] of the slice through a spare inverter
==================================================================

The metal-only ECO stage was rehearsed once on the routed 24-port slice
``lpm_slice`` with spare cells, with a change that the testbench can see. Bit 0
of the result port ``res_result`` leaves inverted. The port buffer
``output5162`` (``sg13g2_buf_1``) took its input from ``net5162``, the output
of the result register ``results.res_result[0]$_DFFE_PN0P_``, whose other load
is the scan input of the next flip-flop in its chain. The change cuts the
buffer's input from that net, joins the net to the input of the nearest free
spare inverter and feeds the buffer from the inverter's output on the new net
``res_result_0_inverted``. The stage found ``spare_t06_00_inv_1_1`` at 93.2 um
from the midpoint of register and buffer. The change, the matching RTL patch
(``result_value ^ 16'h0001`` on the port) and the sign-off configuration are in
``eco/rehearsal/``. The ECO build was ``/var/cache/kelpfish/eco/rehearsal``,
given as ``ECO_BUILD``, with ``flow/eco.mk`` read by ``make -f Makefile -f
flow/eco.mk``. The base layout was copied into it as ``base.odb``, ``base.def``
and ``base.v`` before the change. The release build of the slice was rebuilt
later during the rehearsal, and the ECO kept its copy. The base was a trial
layout of the spare-cell flow made before commit 22792bd, whose channel
clusters were not yet held in their channels (design review W7), so the
release layouts differ from it. Nothing of the rehearsal is part of a release.

Method
------

``scripts/eco_stage.tcl`` reads the copied database in the layout tool with the
level's settings, starts an incremental global route, sources the change and
destroys the wire of every net whose pins changed. It then closes the global
route and runs the detailed router on Metal1 to Metal5 with 8 threads. The
change procedures find every object by query (the port's driver, the pin's
net, the net's driver, the nearest free spare of a kind) and lift dont_touch
only where an edit meets it. Here that was ``spare_t06_00_inv_1_1`` and its tie
net ``spare_t06_00_tielo_2_net``, and both got the flag back after routing.
The stage compares every instance's master, place, orientation and status and
every net's wire shapes with those read before the change, and fails on a cell
added, removed or moved, a router violation or an antenna violation. It writes
``final.odb``, ``final.def``, ``final.v`` (fill left out) and ``wiring.rpt``,
and make merges ``final.gds`` with the slice's ``gds.py``.

The router was left free to move other wires. Holding them would need a second
session from the DEF with every other net made special and the new wiring
spliced back. A metal-only change must keep the base layers, whose masks are
reused, while the masks of the metal and via layers that it touches are made
again in any case. What the router moved is listed by the stage and judged by
the ``frozen`` check, whose ``layers`` items compare the shapes of every net
with the base DEF on Metal1 to Metal5 and Via1 to Via4. Each net that may
change must be named under ``except``.

Verdicts
--------

The stage routed the three changed nets clean. The router's first iteration
left two violations (a Metal1 spacing and a Metal2 short) and the second
none::

    eco: dont_touch lifted on instance spare_t06_00_inv_1_1
    eco: dont_touch lifted on net spare_t06_00_tielo_2_net
    eco: 3 nets changed and routed again, 1 other nets rewired by the router
    eco: rewired spare_t06_00_tielo_1_net
    eco: 0 router violations, 0 antenna violations, 0 cells added, removed or moved

The netlist differs from the base in the new wire, the buffer's input and the
inverter's pins. ``make eco-signoff`` ran the sign-off command
with ``--only frozen,drc,lvs -j 4`` into the ECO build's ``signoff`` folder.
The first run named only the three changed nets under ``except``, and
``frozen`` failed on the tie net that the router had moved::

    FAIL  frozen       11 of 14 items passed, 116 s
            fail layer/Metal2: 1 changes: spare_t06_00_tielo_1_net (Via2_YX new at 984 80.64)
            fail layer/Via2: 1 changes: spare_t06_00_tielo_1_net (Via2_YX new at 984 80.64)
            fail layer/Metal3: 1 changes: spare_t06_00_tielo_1_net (Via2_YX new at 984 80.64)

With that net added and its reason given, the two later runs passed. The last
one, on the layout from the final stage script (the same DEF as before, byte
for byte), gave::

    PASS  frozen       14 of 14 items passed, 106 s
    PASS  lvs          10 of 10 items passed, 890 s
    PASS  drc          3 of 3 items passed, 1568 s
            note: density was not checked
    SIGNOFF PARTIAL lpm_slice (not signed off): 3 passed; not run: ...

Its figures were ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 4, and ``base_layers``, ``pins``,
``outline`` and ``ports`` showed no change. DRC ran the kit's 862 rules and
found no marker, and LVS compared 47,756 instances, 22,390 nets and 278 ports.
The SRAM is a black box in both.

``make eco-bench`` ran the ``workload`` run of the testbench on the routed top
netlist with all four slices built from the slice netlist, once on the copied
base and once on the ECO. Both runs read the same copy of the top netlist
(``ECO_BENCH_TOP``), because the release build of the top was rebuilt during
the rehearsal. Earlier runs on the top netlist from before that rebuild gave
the same verdicts. The base passed with ``BENCH PASS`` (13,125 results, 7,885
of them from slice lookups). The ECO failed at the first result of a slice
lookup, with bit 0 inverted::

    ERROR 78201000 traffic: tag 0x12d7 header 1475: res_data 0x0320a1ffd2, expected 0x0320a1ffd3 (slice masked), states 11

It stopped at the bench's limit of 104 errors, after 4,935 results. All 104
results of slice lookups failed, and the 4,831 that reached no slice (4,569
table misses and 262 without a key) passed.

``make eco-eq`` proved ``final.v`` equal to the patched RTL in the equivalence
checker (exit 0, registers unpaired, scan_en held at 0), as ``slice-eq``
proves the base. Against the unpatched RTL, from a scratch copy of the change
folder without the patch, the same job ended not equivalent (exit 1) at
``res_result[0]``.

Each check was seen to fail on a bad input. ``make eco-bad`` moves one placed
cell by a site within the same change, and the stage failed on its own count
(``1 cells added, removed or moved``). With that layout the ``frozen`` check
failed on ``base_layers`` (``_11167_ (sg13g2_nand2_1 gone from 949.92 434.7
MY)``), with ``cells_moved`` 1 and ``nets_rerouted`` 7. A Metal1 box of a new
special net laid over the port buffer within the same change left 13 router
violations, and the stage failed on them with no cell moved. Scratch change
files stopped the stage on a missing port, net and pin, a net with no cell driver
(``clk``), a new net whose name was taken, a pin cut twice, a spare kind that
does not exist and a change that touches no net. A spare whose output had been
joined to a net was passed over by the next search, which took the other
inverter of the cluster. The copy of the base stopped on a folder without a
routed layout and on one whose DEF and netlist were older than the database.
``make eco`` without ``ECO``, or with a folder that has no change file, stops
before anything is copied. The stage's antenna count was not seen to fail.

What moved besides the changed nets
-----------------------------------

One other net was moved. In ``spare_t06_00_tielo_1_net``, the tie net of the
cluster's other gates beside the inverter, the router lifted the Metal2 piece
from x = 984.00 to 985.92 um at y = 81.06 um to Metal3 at y = 80.64 um, with a
Via2 and a Metal2 stub at each end. A separate comparison of the wiring of
every net in the base and ECO DEF files, segment by segment, gave the same four
nets and the same counts as the stage's report, and ``nets_rerouted`` counts
the same four. Every other net, the special nets, the components and the
pins are unchanged.

.. list-table::
   :header-rows: 1

   * - Net
     - Kind
     - Wire before (um)
     - Wire after (um)
     - Shapes gone
     - Shapes new
   * - ``net5162``
     - register output, changed
     - 151.92
     - 127.42
     - 9
     - 16
   * - ``res_result_0_inverted``
     - new, changed
     - 0
     - 117.42
     - 0
     - 14
   * - ``spare_t06_00_tielo_2_net``
     - tie net that the inverter left, changed
     - 29.14
     - 28.81
     - 22
     - 19
   * - ``spare_t06_00_tielo_1_net``
     - tie net beside the inverter, moved by the router
     - 12.24
     - 13.42
     - 1
     - 7

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - ECO stage (global and detailed route, checks, outputs)
     - 3 to 5 s
   * - GDS merge
     - 7 s
   * - Sign-off, ``frozen``, ``lvs`` and ``drc`` side by side, three runs
     - 19, 21 and 26 min (``drc`` 1,142, 1,231 and 1,568 s)
   * - Testbench ``workload``, base to its end
     - 580 and 1,069 s of simulation
   * - Testbench ``workload``, ECO to 104 errors
     - 128 to 237 s of simulation
   * - Equivalence with the patched RTL, with its reference
     - 12 s

The machine was shared with other builds, at a load average of about 40 near
the end of the runs, so the simulation and DRC times spread widely.

Not checked
-----------

Timing of the ECO layout was not checked. The inverter adds about 93 um of
wire and a gate to an output path that has half the period, but no extraction
or timing run read it, and neither did the ``routing``, ``antenna``, ``slack``
and ``electrical`` groups of the sign-off command (the stage's own router and
antenna checks found nothing). DRC left out density. Only the ``workload`` run
of the testbench was run on the ECO netlist. The top was not changed, so no
top-level ECO was signed off, and its path through the stage and the GDS merge
was only tried on a scratch change. The names under ``except`` belong to the
base layout copied here, and a new base layout will rename the register's
output net.

Power run 3: the spare flip-flops' clock cost in release 2.1
============================================================

Release 2.1 (0661c9e) draws 45.22 mW of standard-cell power at full load
against 42.04 mW in release 2.0 (7aad17e), at typical on each release's own
``workload`` trace. The busiest slice copy went from 14.09 to 15.53 mW. The
SRAMs draw 11.39 mW in both and the synthesis netlists are the same, so the
3.18 mW lies in what the layout added: spare cells, decaps, a changed hold
repair and the clock trees built around them.

Cause
-----

The rise is clock power brought by the spare flip-flops. Their own clock pins
draw 0.51 mW, because every spare flop is on its domain's clock and is clocked
whenever its domain runs, although its data never change. The slices' clock
trees draw 2.31 mW more, 2.38 mW with the top. In the 24-port slice the tree
had to reach 68 more sinks in 34 clusters, and the retune of the tree on the
global routes was undone, as in every slice run with spare flops (Spares 1).
In release 2.0 that retune turned 334 of the 353 ``sg13g2_buf_16`` that the
tree builder had put in the trunk into ``sg13g2_buf_8``. In release 2.1 the
trunk stayed as built, with 359 ``sg13g2_buf_16``, 322 of them at buffers that
are ``sg13g2_buf_8`` of the same name in release 2.0. Hold and delay cells
add 0.09 mW, the clock gates and the logic 0.08 and 0.09 mW, and the decaps
0.04 mW of leakage. The spare cells other than flops and the tie cells draw
nothing, since their inputs are tied.

This is a fault of the spare and decap plan (Kelpfish-LPM design plan, Spare
cells and decoupling). It clocks every spare flop from its domain's clock,
ungated in the slice and on the top's root and ring clocks (Kelpfish-LPM
design review, W1), and sets no allowance for the power that this costs. At
the top the 40 spare flops and their branches run at idle too. The decap target was set from the
power of release 2.0, so the 320 pF of the slice is now 3.7 times the 86.3 pF
that the busiest copy switches in a cycle, not four times.

Breakdown by kind
-----------------

24-port block, full load, mW at typical. The slice columns hold the busiest
copy (``g_slice[0]``) and all four copies. Spare leakage is the leakage of all
spare cells and their tie cells, and logic holds the register data power and
the leakage of every other cell.

=========================== ====== ====== ======= ======= ====== ====== ====== ====== ======
Kind                        Top    Top    Slice 0 Slice 0 Slices Slices Block  Block  Change
                            2.0    2.1    2.0     2.1     2.0    2.1    2.0    2.1
=========================== ====== ====== ======= ======= ====== ====== ====== ====== ======
Clock tree buffers          5.860  5.934  4.276   5.366   8.762  11.069 14.622 17.003 +2.381
Clock gates                 1.478  1.435  1.350   1.422   2.641  2.764  4.119  4.199  +0.080
Register clock pins         3.056  3.052  1.796   1.798   3.281  3.285  6.337  6.338  +0.001
Spare flip-flops            0      0.100  0       0.172   0      0.410  0      0.510  +0.510
Other spare cells, ties     0      0.000  0       0.000   0      0.000  0      0.000  0.000
Hold and delay cells        0.638  0.717  0.016   0.021   0.028  0.037  0.666  0.754  +0.088
Logic                       4.886  4.812  6.654   6.739   11.411 11.570 16.297 16.382 +0.085
Decap leakage               0      0.008  0       0.007   0      0.029  0      0.037  +0.037
Spare leakage               0      0.000  0       0.000   0      0.000  0      0.001  +0.001
Standard cells              15.918 16.058 14.092  15.526  26.123 29.166 42.041 45.223 +3.182
SRAMs                       0      0      7.993   7.993   11.394 11.394 11.394 11.394 0.000
=========================== ====== ====== ======= ======= ====== ====== ====== ====== ======

At quarter load the block rose from 15.11 to 16.60 mW (+1.10 mW of clock
tree, +0.27 mW of spare flops) and at idle from 2.22 to 2.76 mW, nearly all of
it in the top's clock tree (+0.41 mW) and spare flops (+0.10 mW), with 0.04 mW
of decap leakage over all levels. The ratios moved from 36.0% to 36.7% (limit
40%) and from 5.3% to 6.1% (limit 15%).

The 8-port block went from 32.61 to 32.63 mW at full load. Its spare flops
add 0.34 mW and its slices' trees 0.04 mW, since the retune on the global
routes was kept in both releases of that slice. Its top's tree fell by
0.39 mW, because the top's retune was undone in release 2.0 (355 trunk
buffers left as ``sg13g2_buf_16``) and kept in release 2.1 (15). The spare
flops cost their clock pins in both products, and the retune's outcome swings
the trees by as much as the spares do.

The slice clock tree
--------------------

Each buffer of the slice tree of release 2.1 was matched by name to the
buffer of release 2.0, and the buffers that clock nothing but spare flops were
set apart. Full load, mW.

============================================================ ======= ======== ======
Part of the rise                                             Slice 0 Slices   Top
                                                                     0 to 3
============================================================ ======= ======== ======
Buffers that clock only spare flops (31, 29 at the top)      +0.188  +0.456   +0.175
Trunk buffers from ``buf_8`` to ``buf_16`` (322, 9 at the    +0.495  +0.883   +0.152
top)
Other buffers of the same name                               +0.100  +0.232   -0.130
Buffers of one release only                                  +0.307  +0.736   -0.123
Clock tree buffers                                           +1.089  +2.307   +0.074
============================================================ ======= ======== ======

Shared out over the clock pins and gates that each buffer feeds, the spare
flops take 0.50 mW of slice 0's tree and 1.61 mW of all trees at full load,
and 0.39 mW of the top's tree at idle. At the top the retune was kept for two
rounds in release 2.1 against one in release 2.0. Its trunk went from 387 to 69
``sg13g2_buf_8``, most of them now ``sg13g2_buf_4``, which made up for the
spares' branches.

The tree builder's figures for the 24-port slice:

=============================== ============ ============
Figure                          Release 2.0  Release 2.1
=============================== ============ ============
Clock sinks                     4,197        4,265
Buffers built                   970          1,006
Levels                          7 to 9       8 to 10
Clock wire                      95,717 um    102,276 um
Trunk ``buf_16`` after the      353          359
tree stage
Retune on the global routes     first round  undone
                                kept
Trunk ``buf_16`` after it       19           359
Final ``buf_16``/``buf_8``/     31/443/496   376/129/501
``buf_4``, trunk and leaves
=============================== ============ ============

Cell counts
-----------

One slice and the top, from the final netlists. Hold and delay cells are those
that hold repair names ``hold<n>`` and every other delay cell that is not a
spare.

============================== =========== =========== =========== ===========
Kind                           Slice 2.0   Slice 2.1   Top 2.0     Top 2.1
============================== =========== =========== =========== ===========
Clock tree buffers             970         1,006       1,348       1,395
Clock gates                    532         532         544         544
Flip-flops and latches         4,189       4,189       5,297       5,297
Spare flip-flops               0           68          0           40
Other spare cells and their    0           582         0           315
tie cells
Other tie cells                521         521         2           2
Hold and delay cells           290         246         2,189       1,920
Of these, delay cells          93          137         384         762
Decap cells                    0           9,921       0           10,797
============================== =========== =========== =========== ===========

Hold repair made fewer cells in release 2.1 at both levels but more of them
delay cells, for 0.09 mW more in all, so the change of hold repair is not the
cause.

IR drop in the slice
--------------------

The worst VDD drop of the busiest slice copy rose from 3.61 mV (0.301%) to
6.77 mV (0.564%). Both points lie just east of the SRAM column (whose east
edge is at x = 787.8 um), on Metal1 rail ends that draw their current from the
VDD strap at x = 857.3 um, where the drop is about 0.2 mV. In release 2.1 the
rail end at y = 900.1 um holds two ``sg13g2_buf_16`` of the slice tree and the
engine 0 gate ``clockgate$_481``, which in release 2.0 stood on three rails,
one of them as a ``sg13g2_buf_8``.

=================================== ============ ============
Rail end at y = 900.1 um, x < 860   Release 2.0  Release 2.1
=================================== ============ ============
``clkbuf_0__00746_``                buf_8,       buf_16,
                                    11.8 uW      19.1 uW
``clkbuf_0__00747_``                other rail   buf_16,
                                                 19.2 uW
``clockgate$_481``                  other rail   7.0 uW
All cells on it                     24.8 uW      54.0 uW
Worst drop on it                    3.24 mV      6.77 mV
=================================== ============ ============

The cells within 60 um of the point draw about as much as before (0.48 mW
against 0.45 mW). The drop doubled because the trunk buffers that the undone
retune left at ``sg13g2_buf_16`` and the gate came onto one rail end, whose
current more than doubled. The previous worst point, at
``clkbuf_0__00665_`` (y = 823.6 um), is now a ``sg13g2_buf_16`` too
(10.5 to 16.6 uW) and reads 4.43 mV against 3.61 mV.

Fix for the next release that changes base layers
--------------------------------------------------

Release 2.1's layers stay, since this release changes no base layer. For the
next one:

1. Each cluster's spare flops are clocked through a spare clock gate
   (``sg13g2_slgcp_1``) held off by the cluster's low tie cell. The flops stay
   clocked and timed registers on their domain (W1), and a metal-only change
   that uses one moves the gate's enable to a high tie. In the release 2.1
   build the 261 gates that were closed in over 99% of full-load cycles drew
   1.9 uW each, against 5.0 uW for a pair of spare flops, and the wire and
   leaf behind such a gate stop too.
2. The retune of the slice tree is kept from being lost, for example by
   building the trunk of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with
   ``sg13g2_buf_16`` at the root only, or by retuning on the routed wires.
   Either must keep the slice within its skew bound of 0.15 ns.
3. The plan states an allowance for the spares' power and sets the decap
   target from the power of the layout that carries the spares.

How it was made
---------------

The release builds of 7aad17e and 0661c9e were read as they are, with the
power breakdown of this change: their final netlists, parasitics and the
traces that their own checks had left. The breakdown now splits every run
by the kinds above as well, writes them to ``kinds.csv`` with the cell counts
by master in ``kind_counts.csv``, and checks that the kinds add up to the
layout tool's standard-cell total and the SRAMs to its macro total. It ran for each release and product into a folder
of its own::

    make power-breakdown BUILD=<release build> BREAKDOWN_BUILD=<folder>/rel21
    make power-breakdown PRODUCT=8 BUILD=<release build> BREAKDOWN_BUILD=<folder>/rel21-8

and the same for release 2.0. All four passed, for example::

    PASS power breakdown full kinds: parts 45.223 mW, report 45.223 mW (-0.000%, limit 0.5%)
    PASS power breakdown full srams: parts 11.394 mW, report 11.394 mW (+0.000%, limit 0.5%)

Their tables by unit and domain equal those of the releases' own breakdowns.
``make power-breakdown-bad`` on the output for release 2.1 failed as it
should, on the parts and now on the kinds::

    power-breakdown-bad: failed as it should: FAIL power breakdown quarter: parts 2.764 mW, report 16.599 mW (-83.346%, limit 0.5%)
    FAIL power breakdown quarter kinds: parts 2.764 mW, report 16.599 mW (-83.346%, limit 0.5%)

The figures of the tree builder and the retune come from the layout logs and
the tree and global-route databases of the two builds, the buffer match from
their final netlists, and the drop figures from the per-cell drops of
``make check-ir`` in the release builds.

Not checked
-----------

No layout was made here. The split of the slice tree's rise between the spare
flops and the undone retune is inferred from the logs and from buffers of the
same name, not from a layout of release 2.1 without spare flops, and each
release is one layout, whose retune is judged on an estimate that varies from
run to run (Spares 1).
The share of the tree given to the spare flops is a sharing rule, not a
measurement. The hold and delay kind counts every delay cell, including those
of the top's port buffers. The fixes above are untried. All figures are at
typical, with static drop only.

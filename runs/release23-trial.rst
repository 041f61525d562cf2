Release 2.3 trial layouts: clock power by method
================================================

Both products were laid out afresh from the present RTL with the three
methods of the plan (Release 2.3: clock power recovery on new base layers)
and measured with the project's own checks before closure. Trial A is the
flow at commit 1f03b97, with the spare clock gates, the tree sized by load
(``sg13g2_buf_16`` allowed but no longer forced at every root) and the hold
stage on the sign-off extraction, and without any clock slew aim. Trial B is
the flow at commit d1cd018, which adds the clock slew work of Y4, Y9 and Y10:
trees that aim at 0.17 ns, 400 um between the slice's tree cells, the hold
stage's clock rounds, the clock pins' drive, and the input ports' own hold
margin in the hold stage. Power is at typical on the locked bench's three
runs, as in release 2.2.

Power by kind
-------------

24-port block, full load, mW. Release 2.2's figures are those of run record
Power 3, whose top and slices are release 2.1's base (the change of release
2.2 adds 0.01 mW). Release 2.2 had no spare gates, and the buffers that
clocked only spare flops are counted there among the tree buffers (0.63 mW).

=========================== ======= ======= ======= ======= ======= =======
Kind                        Top     Top     Top     Slices  Slices  Slices
                            2.2     A       B       2.2     A       B
=========================== ======= ======= ======= ======= ======= =======
Clock tree buffers          5.934   4.894   4.480   11.069  7.844   6.728
Clock gates                 1.435   1.376   1.354   2.764   2.495   2.458
Register clock pins         3.052   3.038   3.021   3.285   3.261   3.239
Spare flip-flops            0.100   0.000   0.000   0.410   0.000   0.000
Spare clock gates           0       0.010   0.010   0       0.029   0.029
Spare branches              (in     0.030   0.074   (in     0.082   0.007
                            tree)                   tree)
Hold and delay cells        0.717   0.513   0.509   0.037   0.028   0.024
Logic                       4.812   4.917   5.016   11.570  11.472  11.508
Decap and spare leakage     0.008   0.008   0.007   0.030   0.029   0.029
Standard cells              16.058  14.786  14.471  29.166  25.242  24.025
=========================== ======= ======= ======= ======= ======= =======

=========================== =============== =============== ===============
Product, mW                 Release 2.2     Trial A         Trial B
=========================== =============== =============== ===============
24-port full / quarter /    45.23 / 16.60 / 40.03 / 14.44 / 38.50 / 13.87 /
idle                        2.77            2.21            2.17
24-port ratios              36.7%, 6.1%     36.1%, 5.5%     36.0%, 5.6%
8-port full / quarter /     32.64 / 11.67 / 29.68 / 10.43 / 28.88 / 10.05 /
idle                        2.66            2.25            2.11
8-port ratios               35.8%, 8.2%     35.1%, 7.6%     34.8%, 7.3%
=========================== =============== =============== ===============

Trial B meets both targets (41.0 and 30.5 mW) and both ratios, and its spare
cells, spare gates and spare branches draw 0.123 mW (24-port) and 0.044 mW
(8-port) against 0.15 mW. In the 8-port trial B the tree buffers draw 4.149
(top) and 5.529 mW (slices), the gates 1.250 and 2.244 mW and the register
clock pins 2.584 and 2.396 mW. Run record Power 3 has no breakdown by kind of
release 2.2's 8-port block, only its totals.

Yield of each method
--------------------

==================================== =========== ==========================
Method                               Plan share  Measured, 24-port
==================================== =========== ==========================
1, spare flops behind spare gates    about 1.0   1.02 mW (0.51 of spare
                                                 flops and 0.63 of their
                                                 branches, less 0.12 of
                                                 gates and branches left)
2, tree sized to its load, with the  0.88 and    3.63 mW of tree buffers
retune kept on routed wires          part of     in trial A, 5.16 mW in
                                     2.3         trial B
3, clock gating sized                part of     0 (the setting stays at
                                     2.3         4 bits)
==================================== =========== ==========================

Method 1 yields its share. Methods 2 and 3 were to yield 3.2 mW together
(0.88 mW of retune and 2.3 mW of sizing and gating), and method 2 alone
yields 5.16 mW, because most of release 2.2's 376 ``sg13g2_buf_16`` in the
slice were the roots of gated clock nets, not the trunk (design review Y7): with the
root chosen by load the 24-port slice has one ``sg13g2_buf_16`` and 858
``sg13g2_buf_2`` in trial B. Method 3 yields nothing, less than its share,
because the measured trade favours small groups at every step (run record
Clock gating 1): a larger minimum group costs 76 uW to 0.52 mW in the four
slices, and a smaller one saves 28 uW but left the 24-port slice under its
setup margin. The targets hold without it.

Clock trees
-----------

Trial B, from ``make clock-tree-figures``. Insertion and skew are flat from each
level's clock pin in mode ``func``, at slow and fast, and the buffers are
``sg13g2_buf_*`` by drive. Release 2.2's 24-port
slice had 1,006 buffers (376 ``sg13g2_buf_16``, 129 ``sg13g2_buf_8``, 501
``sg13g2_buf_4``), 8 to 10 levels, 102,276 um of clock wire and 4,265 sinks
(Power 3).

=============================== =============== ================ ============== ===============
Figure                          lpm_slice       kelpfish_lpm     lpm_slice8     kelpfish_lpm8
=============================== =============== ================ ============== ===============
buf_16, buf_8, buf_4, buf_2     1, 102, 60, 858 7, 88, 122, 1078 0, 28, 50, 577 4, 59, 97, 1016
Buffers, of them spare branches 1021, 55        1296, 38         655, 27        1177, 33
Clock gates, spare gates        532, 8          544, 6           367, 6         544, 6
Register, SRAM, spare flop pins 4189, 8, 68     5297, 4, 42      2913, 8, 40    5297, 4, 42
Levels to a register or SRAM    9 to 11         5 to 20          8 to 10        5 to 19
Clock wire, um                  105,276         155,715          71,724         140,553
Insertion slow, fast, ns        2.279, 0.887    3.321, 1.381     2.138, 0.835   3.304, 1.373
Skew slow, fast, ns             0.291, 0.124    0.424, 0.220     0.298, 0.125   0.494, 0.262
Worst clock slew slow, fast, ns 0.187, 0.078    0.190, 0.111     0.188, 0.078   0.190, 0.106
=============================== =============== ================ ============== ===============

The skew shares of the plan were accepted on these figures. The tree builder
estimated 0.183 and 0.238 ns of skew in the two slices and 0.264 and 0.236 ns
among the tops' own registers, and 0.409 and 0.349 ns flat with the slices
before routing, inside the 0.54 ns of the first three terms. The extracted
flat skew came out 0.015 and 0.145 ns above those estimates, inside the gap
of 0.16 ns, at 0.424 and 0.494 ns against 0.7 ns.

Hold against sign-off
---------------------

The sign-off command's ``slack`` group on each level of trial B
(``signoff run --only slack``) against the flow's final timing report, fast
corner:

============== ============ ============ ============ ============
Level          Flow hold    Sign-off     Flow setup   Sign-off
                            hold         at slow      setup
============== ============ ============ ============ ============
lpm_slice      0.100        0.1005       0.432        0.4325
lpm_slice8     0.101        0.1000       0.319        0.3200
kelpfish_lpm   0.056        0.0554       1.546        1.5467
kelpfish_lpm8  0.067        0.0674       1.178        1.1792
============== ============ ============ ============ ============

Every level agrees within 1 ps (target 10 ps), against 63 ps in release 2.2's
24-port slice (run record Hold stage 1).

Decap targets
-------------

Four times the capacitance that the busiest copy switches at full load,
P / (1.44 V^2 x 125 MHz), rounded up to 10 pF. Trial A set the targets that
trial B carries, and trial B's ``make decap-target`` confirms them, after the
24-port slice's was lowered once from 310 to 300 pF (its busiest copy fell
from 13.56 to 12.96 mW between the trials).

============== ============ =========== ======== ========
Level          Busiest copy Switched    Four     Target
               (trial B)                times
============== ============ =========== ======== ========
lpm_slice      13.000 mW    72.2 pF     288.9 pF 300 pF
lpm_slice8     7.217 mW     40.1 pF     160.4 pF 170 pF
kelpfish_lpm   14.471 mW    80.4 pF     321.6 pF 330 pF
kelpfish_lpm8  11.627 mW    64.6 pF     258.4 pF 270 pF
============== ============ =========== ======== ========

The way to trial B
------------------

Trial A failed the clock slew check at three levels: the 8-port slice at
0.38 ns on a spare gate's branch along a pin channel (Y9), the 24-port slice
at 0.22 ns at a bank gate, and the tops at their clock pins (0.23 ns) and on
the slice clock branches along the spine. Its spare cells drew 0.153 mW in
the 24-port block, 0.003 mW over the allowance, most of it in two
``sg13g2_buf_8`` leaves at the top and in each busy slice that fed spare
gates alone. Three further layouts led to trial B:

1. A tree aim of 0.17 ns with 400 um between the slice's tree cells cleared
   the slices (four slices 23.70 against 25.01 mW, and the 24-port slice's
   setup at slow rose from 0.32 to 0.46 ns), but at the top the same setting
   left the slice clock branches at 0.29 ns, and 250 um cost the top's
   route-stage setup guard.
2. A buffer beside each top clock pin was legalized onto the spine, since no
   row lies in the centre channel (Y10), and growing the clock drivers in the
   hold stage together with hold repair moved the arrivals that hold had been
   repaired against, so the 24-port top's flat skew rose to 0.748 ns.
3. Clock rounds ahead of the hold rounds, the clock pins' drive, a 0.17 ns aim
   at the top and the input ports' own margin in the hold stage gave trial B.

Trial B drove the tops' clock pins as by a ``sg13g2_buf_16``. The sign-off
command's ``sdc`` group refused that, since the specification drives every
input with a ``sg13g2_buf_4``, and its ``constrained`` group failed the spare
gates' enables taken as don't-cares (design review Y8). With the
specification's drive the root buffers' inputs read 0.22 to 0.26 ns at slow
in every later layout (Y10), and the tops came out differently in each:

===================================== ====================== ======================
Layout after trial B                  24-port top            8-port top
===================================== ====================== ======================
Wider spacing on the clock            slew 0.273 ns off the  ring root 0.204 ns,
pins' nets (77cf7d0 at 12, then 8)    pins, spares 379 um    flat skew 0.740 ns
Spare clusters on sites (55708c1)     flat skew 0.759 ns     skew 0.611 ns, input
                                                             hold 0.066 ns
Clock rounds of the hold stage at     flat hold -0.011 ns    skew 0.659 ns, spare
the top (b4d5172 and bd3ba2e)         at ``ring_in_data``    reach 16 registers
No clock rounds at the top (cf617f7)  input hold 0.045 ns    flat skew 0.766 ns
===================================== ====================== ======================

The release keeps the clock rounds at the top, which held the 8-port top's
skew, and raises the input ports' own hold margin at the top from 0.1 to
0.13 ns, since the flat check's reference register lay up to 0.055 ns from the
top's own.

Not closed in trial B: the spare report's placement item failed in each top
(the ring cluster of the 8-port top 24.7 um and a tile cluster of the 24-port
top 77.4 um from their places, against 20 um), since the legalizer pushed the
clusters' cells out of the dense spine. The reach of every register to every
spare kind passed in both.

How it was made
---------------

In each product::

    make slice-build top-build
    make -k check-power power-breakdown check-clock check-clock-slew check-spares \
      clock-tree-figures check-flat-timing decap-target
    signoff run signoff/LEVEL.toml --only slack --out <folder of its own>

with ``PRODUCT=8`` for the variant. Trial A's checks ran with the scripts of
commit 9fcb3b9, which differ from 1f03b97 only in the flat checks' reading of
an unloaded input port (Y12), and trial B's with those of d1cd018.

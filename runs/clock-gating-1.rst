Clock gating 1: the smallest gated group
========================================

Synthesis turns every register enable shared by at least 4 bits into a leaf
clock gate (plan, Clock gates). A gate costs its own clock pin and latch and a
load on the clock tree, whatever its enable, and a large group also gets tree
buffers behind it. A register left off a gate keeps its enable multiplexer and
is clocked in every cycle that its domain runs. The smallest group is now the
make setting ``CLOCK_GATE_MIN_GROUP`` (default 4), which the synthesis stamps
of both levels include. The 24-port slice was laid out at 2, 4, 8 and 16, and
the 8-port slice at 2 and 4. The minimum stays 4 at both levels.

The layouts and power checks were made at commit 0974dd2, each setting in a
build folder of its own, and their figures were read with the scripts of
commit 6fe5aec on the same builds::

    make slice-build BUILD=<folder> CLOCK_GATE_MIN_GROUP=<n> [PRODUCT=8]
    make check-power-slice BUILD=<folder> CLOCK_GATE_MIN_GROUP=<n> [PRODUCT=8]
    make clock-gating-figures BUILD=<folder> [PRODUCT=8]
    make clock-gating-trade GATING_SMALLER=<folder>/clock-gating GATING_LARGER=<folder>/clock-gating

The layouts at 4 gave the same final DEFs, byte for byte, as the reference
builds made before this change at both products, and synthesis at 4 gave the
same netlists at the slice and the top, so the setting changes nothing at its
default. Power is the four slices' standard cells at
typical on the locked bench's ``workload``, ``quarter`` and ``idle`` traces,
with the top simulated as RTL. The check ends as an estimate by design, so
each ``make check-power-slice`` exited with status 2 after printing its
figures.

What the setting changes
------------------------

The setting decides which enable sets get a gate. No leaf gate drives more
than 8 registers in any layout, so a larger set is split over several gates.
At 4 the 24-port slice has 381 gates of 8 registers, 147 of 4 to 7 and none
larger. A minimum of 8 therefore removes only the 4 gates whose whole set is
under 8 bits, and 16 removes 40 gates of sets of 8 to 15 bits. The tree has 4,265 sinks in every layout (registers,
spare flops and SRAM clock pins), to which the gates add their own clock pins.

24-port slice. Counts are of one slice, and power is of the four slices at
full load unless stated:

================================================= =========== =========== =========== ===========
Figure                                            2           4           8           16
================================================= =========== =========== =========== ===========
Inferred gates (instantiated, spare)              533 (4, 8)  528 (4, 8)  524 (4, 8)  488 (4, 8)
Registers behind inferred gates                   4,035       4,025       4,008       3,748
Registers behind instantiated gates alone         44          44          44          284
Registers clocked free                            110         120         137         157
Tree buffers                                      1,028       1,050       977         890
``buf_16``, ``buf_8``, ``buf_4``, ``buf_2``       2, 66,      3, 154,     3, 114,     0, 76,
                                                  77, 883     569, 324    501, 359    50, 764
Tree sinks, gate clock pins                       4,265, 545  4,265, 540  4,265, 536  4,265, 500
Tree retune on the global routes, routed wires    kept, kept  undone,     undone,     kept, kept
                                                              undone      undone
Setup at slow, ``func``, ns                       +0.176      +0.324      +0.128      +0.375
Hold at fast, ``func`` and ``shift``, ns          +0.101      +0.101      +0.101      +0.101
Utilization                                       63.2%       63.7%       63.5%       63.5%
Tree buffers, mW                                  6.352       7.925       6.936       6.685
Of these, behind inferred gates, mW               1.205       1.426       1.363       1.039
Clock gates, mW                                   2.506       2.523       2.505       2.331
Register clock pins, mW                           3.185       3.261       3.371       4.187
Rest (register data, logic, leakage), mW          11.266      11.302      11.568      11.324
Standard cells, mW                                23.309      25.011      24.379      24.526
Quarter load, mW and share of full                7.281,      7.881,      7.599,      7.666,
                                                  31.2%       31.5%       31.2%       31.3%
Idle, mW and share of full                        0.067, 0.3% 0.067, 0.3% 0.067, 0.3% 0.067, 0.3%
================================================= =========== =========== =========== ===========

8-port slice, counted and weighed as above:

================================================= =========== ===========
Figure                                            2           4
================================================= =========== ===========
Inferred gates (instantiated, spare)              369 (2, 6)  365 (2, 6)
Registers behind inferred gates                   2,801       2,793
Registers behind instantiated gates alone         22          22
Registers clocked free                            90          98
Tree buffers                                      645         664
``buf_16``, ``buf_8``, ``buf_4``, ``buf_2``       2, 62,      0, 45,
                                                  35, 546     37, 582
Tree sinks, gate clock pins                       2,961, 377  2,961, 373
Setup at slow, ``func``, ns                       +0.262      +0.312
Hold at fast, ``func`` and ``shift``, ns          +0.101      +0.102
Utilization                                       65.8%       65.5%
Tree buffers, mW                                  6.087       5.983
Clock gates, mW                                   2.333       2.280
Register clock pins, mW                           2.323       2.396
Standard cells, mW                                17.547      17.492
Quarter and idle, share of full                   29.0%, 0.2% 29.1%, 0.2%
================================================= =========== ===========

Every layout ended with no router or antenna violation. At idle the top
stops every slice's clock, so the clock parts read zero and the 0.067 mW of
the 24-port slices is mostly leakage (0.050 mW at 4).

The trade, register by register
-------------------------------

The full-load totals move by up to 1.7 mW between settings that differ by a
few gates, nearly all of it in the tree buffers. The tree follows the tree
builder and its retune on the routes, and where the retune was kept (2 and
16) most tree buffers are ``sg13g2_buf_2``. It does not follow the number of
gates: the layout at 2 has five gates more than that at 4 and a tree 1.57 mW
smaller. The trade was therefore taken from the cells that the setting
changes. Each register is found by name in both layouts, and a gate of the
smaller setting drops when none of its registers keeps a gate at the larger
one. The gates' tree share is the tree's power over its loads (sinks and gate
pins), a sharing rule.

In slice 0 of the 24-port block, the busiest at full load, a leaf gate draws
2.3 to 2.5 uW, a register behind one 0.34 uW at its clock pin, a register
behind an engine gate alone 2.0 uW and a register on the ungated clock
2.7 uW. Full load, four slices:

========================== ======= ======= ======= ============= ========== ========== ======
Step of the minimum        Gates   Their   Buffers Tree share    Registers  Their      Saved
                           dropped power   behind  of the gates  left free  clock pins by the
                                           them                             gated,     smaller
                                                                            free       group
========================== ======= ======= ======= ============= ========== ========== ======
2 to 4                     5       26.9 uW 0       6.6 uW        10         2.8,       28 uW
                                                                            64.6 uW
4 to 8                     4       22.9 uW 0       6.6 uW        17         5.5,       76 uW
                                                                            110.9 uW
8 to 16                    36      156 uW  117 uW  52 uW         260        131,       519 uW
                                                                            974 uW
4 to 16                    40      176 uW  92 uW   66 uW         277        136,       616 uW
                                                                            1,085 uW
2 to 4, 8-port slice       4       22.3 uW 0       7.3 uW        8          0,         34 uW
                                                                            63.9 uW
========================== ======= ======= ======= ============= ========== ========== ======

At quarter load the same steps save 12, 33, 178 and 211 uW, and 13 uW in the
8-port slice. The registers that 16 leaves off a gate are mostly the engines'
(240 of 277 then hang on the engine gates alone), so their clock pins draw
0.95 mW more at full load. The 16 layout is still 0.49 mW under the 4 layout
because its tree is 1.24 mW smaller, of which the 40 gates' own buffers and
tree share account for 0.16 mW.

Choice
------

The smallest group stays 4 at both levels. It keeps the setup margin of
0.2 ns at slow and the hold margin of 0.1 ns at fast in both slices, and its
quarter and idle power (31.5% and 0.3% of full, 29.1% and 0.2% in the 8-port
slices) are well inside the limits of 40% and 15%. On the layout
totals alone, 16 has the lowest full-load power of the settings that keep
timing, but its own trade costs 0.62 mW against 4, and its lower total comes
from the tree. A minimum of 2 is the best by the trade, 28 uW (0.1%) in the
24-port slices and 34 uW in the 8-port ones, and keeps timing in the 8-port
slice, but its 24-port layout left +0.176 ns of setup at slow, under the
margin. Its worst path runs from an engine's bank register to an SRAM input,
the kind of path that is worst at 4 too (+0.324 ns), and 8 misses on the same
kind (+0.128 ns)::

    slow corner: setup WNS 0.176 ns, TNS 0.000 ns, hold WNS 0.293 ns, TNS 0.000 ns
    fast corner: setup WNS 2.673 ns, TNS 0.000 ns, hold WNS 0.101 ns, TNS 0.000 ns
    Startpoint: engine[0].walk.bank[3][1]$_DFFE_PP_
    Endpoint: memory[1].bank.sram.macro

The top keeps the slice's setting. Its synthesis at 2, 4, 8 and 16 gave 539,
536, 503 and 487 gates for 3,941, 3,935, 3,793 and 3,701 of its 5,296 register
bits. The synthesis and retune lines of every run are kept with the tools' log
excerpts.

The figures' own checks passed on every build, for example at 4::

    PASS clock split full: parts 25.011 mW, report 25.011 mW (-0.000%, limit 0.1%)
    PASS clock split full: parts 25.011 mW, power check 25.011 mW (-0.000%, limit 0.1%)
    gate groups lpm_slice: 4189 registers, 4025 behind inferred gates, 44 behind instantiated gates alone, 120 clocked free; 68 spare flops

and failed on bad inputs, as they should::

    clock-gating-figures-bad: groups failed as it should: FAIL gate groups: .../clock-gating-bad/final.log counts 4266 clock pins and .../lpm_slice/final.v has 4265 tree sinks, so the two come from different layouts
    clock-gating-figures-bad: split failed as it should: FAIL clock split full: parts 11.581 mW, report 25.011 mW (-53.697%, limit 0.1%)
    FAIL gate trade: 10 registers are gated only with the larger group, such as ['arbiter.engine_first[0]$_DFFE_PN0P_', ...]

The last is the trade with its two folders swapped. Synthesis stopped on
``CLOCK_GATE_MIN_GROUP=x``, and a changed setting synthesized the slice again
where the same setting left it up to date.

Not measured
------------

Each setting was laid out once, and no layout was repeated with another
placement seed, so the spread of setup slack and tree power between layouts of
one netlist is seen only across settings. No top was laid out at another
setting, and the top's power, its tree and its own trade are unmeasured. The
enable multiplexers that the ungated registers keep are counted in the rest,
not in the trade. Power is at typical only.

The runs use the layout flow of commit 1f03b97, on which this work starts. The
later change of the slice tree's slew target and cell spacing (commit d94fe83)
was not in them, and it may change the spread of the tree between layouts.
The sign-off command, the equivalence check and the own checks other than the
slice power check were not run on these layouts, of which those at 4 equal the
reference builds'.

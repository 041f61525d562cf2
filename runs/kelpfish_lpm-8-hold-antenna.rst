Top run 8: hold at the ring inputs in the test modes, antennas at the slice edges
=================================================================================

Both parts were run on the top's layout before and after commit 8ad0885, which
adds test-mode hold cells in the route stage. The layout before is that of
commit eb9de69, the same as that of the full sign-off in run 7 (commit
7c8a3ee). The slice is unchanged. Flat figures come from ``make
check-flat-timing`` in the layout tool, and sign-off figures from ``signoff
run signoff/kelpfish_lpm.toml --only slack,electrical,antenna``.

Hold at the ring inputs
-----------------------

Cause
~~~~~

In ``shift`` and ``capture`` the ring domain runs on ``clk`` through
``lpm_clock_mux``. The tree builder treats the mux input as one more sink of
``clk`` and hangs it on a leaf at the full depth of the tree, and the ring tree
built for ``ring_clk`` follows the mux. The ring registers are therefore
clocked about 0.15 ns after the mean arrival of ``clk``, from which the test
constraints count the ring inputs' budget (minimum input delay 0). The data
path is only the port, the input buffer and the D pin. Before, flat, at the
fast corner::

                            0.000    1.076 v input external delay
     1    0.134    0.077    0.042    1.117 v ring_in_data[2] (in)
     1    0.006    0.021    0.092    1.209 v input9220/X (sg13g2_buf_1)
     ...
     4    0.237    0.083    0.103    0.688 ^ clkbuf_leaf_2_clk/X (sg13g2_buf_8)
     1    0.066    0.095    0.173    0.861 ^ u_clock_reset.u_ring_clock_mux.u_mux/X (sg13g2_mux2_2)
     ...
     6    0.031    0.032    0.091    1.250 ^ clkbuf_leaf_29__00335_/X (sg13g2_buf_4)
                                     0.002   slack (MET)

The flow repaired hold only under the functional constraints, where the ring
inputs count from the mean arrival of ``ring_clk`` and kept 0.11 to 0.23 ns.
A hold repair under the test constraints in the global route stage was tried
first and dropped. The global-route estimate prices the 1 mm channel wire from
the south pins far slower than extraction (0.343 ns for that wire and the
input buffer, against 0.092 ns extracted), and still read 0.349 ns at
``ring_in_data[2]`` after the repair. The repair added 849 hold buffers (749
under ``shift``, 100 under ``capture``), none on a ring input, which stayed at
0.022 ns flat.

Fix
~~~

The route stage now times ``shift`` and ``capture`` on the extracted routes,
after the router's own repair. An end that a test mode leaves below 0.1 ns, and
at least 0.01 ns below its functional hold, gets the smallest of
``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` that brings it to 0.1 ns. The
new cells are placed with all others locked and wired by an incremental route.
The functional paths at 0.086 ns, which are as tight in the test modes, get no
cell. Fifteen ring inputs got ``sg13g2_dlygate4sd1_1``. ``ring_in_data[7]``,
``[9]`` and ``[13]`` read 0.1 ns or more in the flow and got none::

    route: shift hold at u_ring_node.beat_data[2]$_DFF_PP0_/D 0.022 ns (func 0.110 ns), 0.129 ns behind sg13g2_dlygate4sd1_1
    route: shift hold at u_ring_node.beat_sof$_DFF_PP0_/D 0.099 ns (func 0.187 ns), 0.213 ns behind sg13g2_dlygate4sd1_1
    route: 15 delay cells for hold in the test modes, functional setup 1.037 ns before, 1.037 ns after

On 4 threads the route stage took 73 to 79 s, against 56 s in a run without
the new step. The routed netlist is equivalent to the RTL (``make top-eq``).
The router reports no DRC or antenna violation.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Before
     - After (8ad0885)
   * - Sign-off hold, shift and capture, fast
     - 0.013 at ``ring_in_data[2]`` (run 7)
     - 0.094 at ``hdr_tag[2]``, ring inputs 0.101 or more (``ring_in_data[13]``)
   * - Sign-off hold, shift and capture, slow
     - not recorded
     - 0.195
   * - Sign-off hold, func, fast
     - 0.090 (run 7)
     - 0.090
   * - Sign-off setup, func, slow
     - 0.586 (run 7)
     - 0.585
   * - Flat hold, shift and capture, fast
     - 0.002 at ``ring_in_data[2]``
     - 0.081 at ``ring_in_data[7]`` (no cell), 0.112 at ``ring_in_data[2]``
   * - Flat hold, shift and capture, slow
     - 0.004
     - 0.198
   * - Flat setup, capture, slow
     - 2.639
     - 2.632
   * - Flat hold and setup, func (fast hold, slow setup)
     - 0.086, 0.307 (own checks 2)
     - 0.086, 0.307

The flow and the flat check count the budget from different mean arrivals (the
flat one includes the slices' own registers), so ``ring_in_data[7]`` reads
0.101 ns in the flow, 0.081 ns flat and at least 0.106 ns at sign-off.

Antennas across the slice edges
-------------------------------

``make check-antenna`` runs a stricter run-time copy of the kit's antenna deck
on the top's and the slice's GDS. The kit's deck takes a gate as protected once
any diffusion joins its net, so a gate that only a higher metal joins to a
driver or diode passes. The copy counts the area of each layer only while no
diffusion has joined the gate on that layer or below. The check fails on a
cumulative metal ratio above 220 (the rule is 200), on any item of another
rule, and on a deck that stops or a report that it cannot read. ``make
check-antenna-bad`` runs it on a hand-made layout with one gate net at a ratio
of 400 and one at 210::

    over: metal ratio 400.0 reached on Metal1, gate at (1.000, 0.250) in antenna_case
    check-antenna-bad: failed as it should: FAIL antenna antenna_case: 1 gates over a metal ratio of 220 or another rule (in antenna_case), 1 standing at most 220, worst metal ratio 400.0

The same copy was also run by hand on the layout before and on a copy of the
layout after without the 1,118 diodes that the global route stage places at
the slice edges (their components and connections taken out of the DEF, the
wires left, merged by the flow's GDS script).

.. list-table::
   :header-rows: 1

   * - Layout
     - Items
     - Gates above 220
     - Gates at 200 to 220
     - Worst ratio
     - Deck time
   * - Top before (eb9de69)
     - 0
     - 0
     - 0
     - none
     - 36 min 57 s
   * - Top after (8ad0885)
     - 0
     - 0
     - 0
     - none
     - 32 min 20 s
   * - Top after, without the slice-edge diodes
     - 578
     - 100
     - 16
     - 1708.1
     - 30 min 39 s
   * - Slice (unchanged)
     - 0
     - 0
     - 0
     - none
     - 17 min 12 s

::

    PASS antenna kelpfish_lpm: 0 gates over a metal ratio of 220 or another rule, 0 standing at most 220, no metal ratio over the rule
    PASS antenna lpm_slice: 0 gates over a metal ratio of 220 or another rule, 0 standing at most 220, no metal ratio over the rule

Without the diodes every item lies in the top cell in the spine (y 1025 to
1209 um), reached on Metal3 or Metal4::

    over: metal ratio 1708.1 reached on Metal3, gate at (2821.105, 1036.735) in kelpfish_lpm
    FAIL antenna kelpfish_lpm: 100 gates over a metal ratio of 220 or another rule (in kelpfish_lpm), 16 standing at most 220, worst metal ratio 1708.1

With the diodes the deck finds nothing on either level, so the flow needed no
change. Given 4 threads, the deck used 99% of one core over the run on the
top.

Not checked
-----------

The full sign-off was not run, so DRC and LVS of the layout after are unchecked
beyond the router's own DRC. The power check was not rerun (15 delay cells on
the ring inputs). The stamps of the top's clock tree and route stages do not
include the test-mode constraints that they read, so a change to those alone
does not rerun them.

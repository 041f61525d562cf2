Release 2.3
===========

Release 2.3 is commit 37242e6. It lays out new base layers for both products,
the 24-port block (``kelpfish_lpm``, ``lpm_slice``) and the 8-port variant
(``kelpfish_lpm8``, ``lpm_slice8``), to lower their clock power, with no change
of function (plan section Release 2.3). The release was made in one clone of
the repository at 6f06971, on a build folder that started empty, in this
order.

1. ``make -j2 signoff SIGNOFF_FLAGS=--record`` built all four levels, ran the
   sign-off command with ``--record`` on each product's slice and then its
   top, and ran each product's own checks. The clone lay outside the
   repository's usual place, so the command's ``lock`` group had nothing to
   compare there and stood not applicable. The command passed at every
   level::

       PASS  drc          3 of 3 items passed, 886 s
       SIGNOFF PASS lpm_slice8: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 1146 s
       SIGNOFF PASS lpm_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 1676 s
       SIGNOFF PASS kelpfish_lpm8: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
       PASS  drc          3 of 3 items passed, 1364 s
       SIGNOFF PASS kelpfish_lpm: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

   The own checks failed in both products where the README lists it (clock
   slew at the tops, input hold flat at the 24-port top, spare places and
   reach at the tops, the 24-port top's decap target), so the call ended with
   status 2 after 105.5 minutes. Every other own check
   passed, among them::

       PASS power breakdown total: 39.507 mW of standard cells in kelpfish_lpm at full load (limit 41 mW)
       PASS power breakdown total: 29.209 mW of standard cells in kelpfish_lpm8 at full load (limit 30.5 mW)
       PASS power breakdown spares: 0.134 mW in kelpfish_lpm8 at full load (limit 0.15 mW), spare flops 0.000, spare gates 0.038, spare branches 0.095, other spares and ties 0.000, spare leakage 0.000
       PASS clock skew func slow: 0.683 ns (limit 0.70), late arrivals 3.101 at g_slice[3].u_slice/memory[3].bank.sram.macro/A_CLK to 3.784 ns
       PASS clock skew func slow: 0.677 ns (limit 0.70), late arrivals 2.972 at g_slice[0].u_slice/memory[3].bank.sram.macro/A_BIST_CLK to 3.648 ns
       PASS clock slew lpm_slice func slow: 7388 pins, worst 0.187 ns at clkbuf_leaf_2_spare_g07_clock/A, SRAM clock pins 0.134 ns at memory[1].bank.sram.macro/A_BIST_CLK, 0 over 0.200 ns

   and the misses::

       FAIL clock slew kelpfish_lpm func slow: 38720 pins, worst 0.288 ns at clkbuf_6_0_0_clk/A, SRAM clock pins 0.135 ns at g_slice[0].u_slice/memory[1].bank.sram.macro/A_BIST_CLK, 7 over 0.200 ns
       FAIL clock slew kelpfish_lpm8 func slow: 28900 pins, worst 0.244 ns at clkbuf_0_ring_clk/A, SRAM clock pins 0.125 ns at g_slice[0].u_slice/memory[1].bank.sram.macro/A_BIST_CLK, 4 over 0.200 ns
       FAIL input hold shift fast: worst 0.018 ns at ring_in_data[7] (limit 0.075), 18 of 469 timed inputs short
       FAIL spare places: 1 clusters away from their place (tolerance 20.0 um): t04_01 at (1569.3, 1027.1) is 379.0 um from its tile
       FAIL decap target kelpfish_lpm: 330 pF set, busiest copy top 15.512 mW, 86.2 pF switched, 4 times is 344.7 pF, 350 pF in steps of 10 pF (allowed 350 to 360 pF)
       FAIL reach sdfrbp_1: worst margin -354.9 um at u_ring_cdc.entry[251]$_DFFE_PP_ (slack 1.686 ns, reach 792.9 um, 1147.7 um to ring); 5297 registers, 5297 of them timed, 16 out of reach

2. The new record (``runs/signoff.csv``) was committed in the clone as
   37242e6.

3. A second clone of 37242e6 beside the repository's usual place, whose
   ``build`` pointed at the first clone's build folder, ran ``signoff run
   NAME.toml --release`` on each level into a folder of its own, the four side
   by side, and ``make handoff``. In that clone the ``lock`` group compared
   the locked limits and bench with the project and passed, and ``record``
   matched the committed figures. Every level passed::

       signoff run signoff/lpm_slice.toml --release --out <folder>/lpm_slice
       PASS  lock         3 of 3 items passed, 0 s
       PASS  record       22 of 22 items passed, 0 s
       SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/lpm_slice8.toml --release --out <folder>/lpm_slice8
       SIGNOFF PASS lpm_slice8: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/kelpfish_lpm.toml --release --out <folder>/kelpfish_lpm
       PASS  drc          3 of 3 items passed, 1218 s
       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm: 31 passed; not applicable: frozen, rebuilt, faults

       signoff run signoff/kelpfish_lpm8.toml --release --out <folder>/kelpfish_lpm8
       PASS  drc          3 of 3 items passed, 1301 s
       SIGNOFF PASS kelpfish_lpm8: 31 passed; not applicable: frozen, rebuilt, faults

   ``make handoff`` reran no layout stage (91 stages up to date, only the
   tops' abstracts and views were written), wrote the hand-off set of the four
   levels and read it back::

       lpm_slice views: 13 passed, 0 failed
       kelpfish_lpm views: 13 passed, 0 failed
       lpm_slice8 views: 13 passed, 0 failed
       kelpfish_lpm8 views: 13 passed, 0 failed

   Its manifests name ``37242e62aadcb2166acc91faa4ffc2c43c63d035``, with no
   ``-dirty``.

4. ``make def-hashes`` there wrote ``eco/release23/base.sha256``.

Figures
-------

=================================== ========== ============ ========== =============
Figure                              lpm_slice  kelpfish_lpm lpm_slice8 kelpfish_lpm8
=================================== ========== ============ ========== =============
Setup at slow, sign-off             +0.433 ns  +1.347 ns    +0.320 ns  +0.811 ns
Hold at fast, sign-off              +0.1005 ns +0.0509 ns   +0.1000 ns +0.0593 ns
Hold at fast, the flow's final      +0.100 ns  +0.051 ns    +0.101 ns  +0.059 ns
report
Cell area                           437,679    505,345      293,855    492,120
                                    um2        um2          um2        um2
DRC run                             1146 s     1364 s       886 s      1676 s
=================================== ========== ============ ========== =============

The flow's hold at fast agrees with the command's within 1 ps at every level
(target 10 ps). The spare and decap counts and the power by product are in
the README.

On the release build of the variant, ``make clock-tree-figures-bad``,
``decap-target-bad`` and ``power-breakdown-bad`` failed as they should, for
example::

    decap-target-bad: failed as it should: FAIL decap target lpm_slice8: 85 pF set, busiest copy slice 0 7.214 mW, 40.1 pF switched, 4 times is 160.3 pF, 170 pF in steps of 10 pF (allowed 170 to 180 pF)
    power-breakdown-bad: spares failed as it should: FAIL power breakdown spares: 0.182 mW in kelpfish_lpm8 at full load (limit 0.136 mW), ...

``make check-clock-slew-bad`` runs in CI, which passed on a clean clone of
6f06971 (27 steps, 1,354 s). Not run here: the other bad-input targets, and
the decks' rules beyond those that the command runs.

Release 2.4
===========

Release 2.4 is commit 4c024c5. It mends two faults of the reset design at the
top of both products (plan section Resets, design review Z1 to Z6, run record
Reset 1) and lays out both tops afresh from the mended RTL. The slices are
release 2.3's, and their final DEFs equal release 2.3's to the byte. The
release was made in one clone of the repository at 8c46275, beside the
repository's usual place, on a build folder that started empty, in this order.

1. ``make -j2 signoff SIGNOFF_FLAGS=--record`` built all four levels, ran the
   sign-off command with ``--record`` on each product's slice and then its
   top, and ran each product's own checks. The command passed at every level,
   with the ``lock`` group comparing the locked limits::

       PASS  drc          3 of 3 items passed, 610 s
       SIGNOFF PASS lpm_slice8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 842 s
       SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 1345 s
       SIGNOFF PASS kelpfish_lpm: 30 passed; not applicable: frozen, rebuilt, faults, record
       PASS  drc          3 of 3 items passed, 1577 s
       SIGNOFF PASS kelpfish_lpm8: 30 passed; not applicable: frozen, rebuilt, faults, record

   The own checks missed where ``signoff/pending`` lists it, so the call ended
   with status 2 after 100 minutes::

       FAIL clock slew kelpfish_lpm func slow: 38630 pins, worst 0.265 ns at clkbuf_0_clk/A, SRAM clock pins 0.135 ns at g_slice[0].u_slice/memory[1].bank.sram.macro/A_BIST_CLK, 5 over 0.200 ns
       FAIL clock slew kelpfish_lpm8 func slow: 29060 pins, worst 0.262 ns at clkbuf_0_clk/A, SRAM clock pins 0.125 ns at g_slice[0].u_slice/memory[1].bank.sram.macro/A_BIST_CLK, 4 over 0.200 ns
       FAIL spare places: 2 clusters away from their place (tolerance 20.0 um): ring at (1034.9, 1064.4) is 21.7 um from the centre of its 230 anchor registers, t05_01 at (1592.0, 1029.5) is 376.6 um from its tile
       FAIL decap target kelpfish_lpm: 330 pF set, busiest copy top 14.964 mW, 83.1 pF switched, 4 times is 332.5 pF, 340 pF in steps of 10 pF (allowed 340 to 350 pF)

   Every other own check passed, among them::

       PASS power breakdown total: 39.051 mW of standard cells in kelpfish_lpm at full load (limit 41 mW)
       PASS power breakdown total: 29.283 mW of standard cells in kelpfish_lpm8 at full load (limit 30.5 mW)
       PASS clock skew func slow: 0.651 ns (limit 0.70), late arrivals 3.082 at g_slice[1].u_slice/memory[3].bank.sram.macro/A_CLK to 3.732 ns
       PASS clock skew func slow: 0.477 ns (limit 0.70), late arrivals 3.127 at u_hdr_in.u_skid.skid_data[53]$_DFFE_PP_/CLK to 3.604 ns
       PASS input hold shift fast: worst 0.109 ns at hdr_port[4] (limit 0.075), 0 of 469 timed inputs short
       PASS reach sdfrbp_1: worst margin 212.8 um at u_ring_cdc.entry[256]$_DFFE_PP_ (slack 2.788 ns, reach 1343.9 um, 1131.1 um to ring); 5317 registers, 5317 of them timed, 0 out of reach
       scan kelpfish_lpm: PASS, 12 chains at 25 MHz over 4254 shifts, 0 failed
       scan capture kelpfish_lpm: PASS, 12 chains of 22072 flops (21506 took a new value), 256 patterns, 5650432 bits compared (383698 changed by the capture), 0 masked, 0 wrong

   The bench runs on both routed netlists flat passed in both products, the
   ``resets`` run with its new steps among them.

2. The new record (``runs/signoff.csv``) and ``signoff/pending`` were
   committed in the clone as 4c024c5.

3. On 4c024c5 the clone ran ``signoff run NAME.toml --release`` on each level
   into a folder of its own, the four side by side, and then ``make handoff``.
   The ``lock`` group compared the locked limits and bench with the project
   and passed, ``record`` matched the committed figures, and the own rows of
   ``signoff/pending`` did not stop the release bars. Every level passed::

       signoff run signoff/lpm_slice.toml --release --out <folder>/lpm_slice
       PASS  lock         3 of 3 items passed, 0 s
       PASS  record       22 of 22 items passed, 0 s
       SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/lpm_slice8.toml --release --out <folder>/lpm_slice8
       SIGNOFF PASS lpm_slice8: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/kelpfish_lpm.toml --release --out <folder>/kelpfish_lpm
       PASS  drc          3 of 3 items passed, 1027 s
       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm: 31 passed; not applicable: frozen, rebuilt, faults

       signoff run signoff/kelpfish_lpm8.toml --release --out <folder>/kelpfish_lpm8
       PASS  drc          3 of 3 items passed, 1110 s
       SIGNOFF PASS kelpfish_lpm8: 31 passed; not applicable: frozen, rebuilt, faults

   ``make handoff`` reran no layout stage (91 stages up to date, only the
   tops' abstracts and views were written), wrote the hand-off set of the four
   levels with manifests that name 4c024c5, and read it back::

       lpm_slice views: 13 passed, 0 failed
       kelpfish_lpm views: 13 passed, 0 failed
       lpm_slice8 views: 13 passed, 0 failed
       kelpfish_lpm8 views: 13 passed, 0 failed

4. While the release runs of step 3 went on, ``make def-hashes`` wrote the
   SHA-256 of the four final DEFs (``eco/release24/base.sha256``), and the
   file was moved out of the clone before ``make handoff``, so the manifests
   name 4c024c5 clean. The slices' hashes equal release 2.3's.

The figures of the README's target tables, of the integration notes and of
``eco/release24/base.sha256`` come from this build. The integration notes'
tables were printed by ``make integration-figures FIGURES_COMMIT=4c024c5`` for
each product, once the figures script read the spare report's decap kinds in
either order (it had stopped at every level since release 2.3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.4
   * - ``kelpfish_lpm`` full-load power
     - 39.51 mW
     - 39.05 mW
   * - ``kelpfish_lpm`` flat skew, slow
     - 0.683 ns
     - 0.651 ns
   * - ``kelpfish_lpm`` flat input hold, fast
     - 0.018 ns (missed)
     - 0.108 ns
   * - ``kelpfish_lpm`` sign-off setup, hold
     - +1.347, +0.051 ns
     - +1.707, +0.062 ns
   * - ``kelpfish_lpm8`` full-load power
     - 29.21 mW
     - 29.28 mW
   * - ``kelpfish_lpm8`` flat skew, slow
     - 0.677 ns
     - 0.477 ns
   * - ``kelpfish_lpm8`` spare reach
     - 16 registers out of reach (missed)
     - all within reach
   * - ``kelpfish_lpm8`` sign-off setup, hold
     - +0.811, +0.059 ns
     - +0.960, +0.058 ns
   * - Decap target of ``kelpfish_lpm``
     - 350 pF called for, 330 set (missed)
     - 340 pF called for, 330 set (missed)

Not run for this release: the equivalence job against an earlier release's
RTL, and the metal-only rehearsals on the slice, whose base is unchanged.

Release 2.5
===========

Release 2.5 is commit 43a795e. It mends the stale status snapshot after a ring
reset alone at the top of both products (plan section Resets, design review
Z7, run record Reset 2) and lays out both tops afresh from the mended RTL. The
slices are release 2.4's, and their final DEFs equal release 2.4's to the
byte. The release was made in one clone of the repository at 814dcce, beside
the repository's usual place, on a build folder that started empty, in this
order.

1. ``make -j2 signoff SIGNOFF_FLAGS=--record`` built all four levels, ran the
   sign-off command with ``--record`` on each product's slice and then its
   top, and ran each product's own checks. The command passed at every level,
   with the ``lock`` group comparing the locked limits::

       PASS  drc          3 of 3 items passed, 570 s
       SIGNOFF PASS lpm_slice8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 795 s
       SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 1534 s
       SIGNOFF PASS kelpfish_lpm8: 30 passed; not applicable: frozen, rebuilt, faults, record
       PASS  drc          3 of 3 items passed, 1300 s
       SIGNOFF PASS kelpfish_lpm: 30 passed; not applicable: frozen, rebuilt, faults, record

   The own checks missed where ``signoff/pending`` lists it, so the call ended
   with status 2 after 86 minutes::

       FAIL clock slew kelpfish_lpm func slow: 38628 pins, worst 0.259 ns at clkbuf_0_clk/A, SRAM clock pins 0.135 ns at g_slice[0].u_slice/memory[1].bank.sram.macro/A_BIST_CLK, 4 over 0.200 ns
       FAIL clock slew kelpfish_lpm8 func slow: 28902 pins, worst 0.266 ns at clkbuf_0_clk/A, SRAM clock pins 0.125 ns at g_slice[0].u_slice/memory[1].bank.sram.macro/A_BIST_CLK, 4 over 0.200 ns
       FAIL spare places: 1 clusters away from their place (tolerance 20.0 um): ring at (837.4, 1070.5) is 23.4 um from the centre of its 230 anchor registers

   The four pins over the limit at each top are the two clock pins and their
   root buffers' inputs. Every other own check passed, among them::

       PASS power breakdown total: 38.784 mW of standard cells in kelpfish_lpm at full load (limit 41 mW)
       PASS power breakdown total: 29.239 mW of standard cells in kelpfish_lpm8 at full load (limit 30.5 mW)
       PASS clock skew func slow: 0.603 ns (limit 0.70), late arrivals 3.167 at g_slice[2].u_slice/memory[3].bank.sram.macro/A_CLK to 3.771 ns
       PASS clock skew func slow: 0.682 ns (limit 0.70), late arrivals 3.112 at g_slice[0].u_slice/memory[3].bank.sram.macro/A_BIST_CLK to 3.794 ns
       PASS input hold shift fast: worst 0.088 ns at ring_in_data[14] (limit 0.075), 0 of 469 timed inputs short
       PASS decap target kelpfish_lpm: 330 pF set, busiest copy top 14.706 mW, 81.7 pF switched, 4 times is 326.8 pF, 330 pF in steps of 10 pF (allowed 330 to 340 pF)
       scan capture kelpfish_lpm: PASS, 12 chains of 22072 flops (21448 took a new value), 256 patterns, 5650432 bits compared (389493 changed by the capture), 0 masked, 0 wrong

   The bench runs on both routed netlists flat passed in both products, and
   ``check-bench`` ran the ``commit_reset`` run on the RTL of both and passed.

2. The new record (``runs/signoff.csv``) and ``signoff/pending`` were
   committed in the clone as 43a795e.

3. On 43a795e the clone ran ``signoff run NAME.toml --release`` on each level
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
       PASS  drc          3 of 3 items passed, 988 s
       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm: 31 passed; not applicable: frozen, rebuilt, faults

       signoff run signoff/kelpfish_lpm8.toml --release --out <folder>/kelpfish_lpm8
       PASS  drc          3 of 3 items passed, 1069 s
       SIGNOFF PASS kelpfish_lpm8: 31 passed; not applicable: frozen, rebuilt, faults

   ``make handoff`` reran no layout stage (91 stages up to date, only the
   tops' abstracts and views were written), wrote the hand-off set of the four
   levels with manifests that name 43a795e, and read it back::

       lpm_slice views: 13 passed, 0 failed
       kelpfish_lpm views: 13 passed, 0 failed
       lpm_slice8 views: 13 passed, 0 failed
       kelpfish_lpm8 views: 13 passed, 0 failed

4. While the release runs of step 3 went on, ``make def-hashes`` wrote the
   SHA-256 of the four final DEFs (``eco/release25/base.sha256``), and the
   file was moved out of the clone before ``make handoff``, so the manifests
   name 43a795e clean. The slices' hashes equal release 2.4's, and the tops'
   equal those of the layouts judged in run record Reset 2.

The figures of the README's target tables, of the integration notes and of
``eco/release25/base.sha256`` come from this build. The integration notes'
tables were printed by ``make integration-figures FIGURES_COMMIT=43a795e`` for
each product, the routed pictures by ``make top-picture``, and the minimum
periods of the top's mission-mode view (``clk`` 5.94 ns, ``ring_clk`` 7.76 ns
at slow) by ``report_clock_min_period`` on the top with the slice's view, as
the view is written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4
     - Release 2.5
   * - ``kelpfish_lpm`` full-load power
     - 39.05 mW
     - 38.78 mW
   * - ``kelpfish_lpm`` flat skew, slow
     - 0.651 ns
     - 0.603 ns
   * - ``kelpfish_lpm`` flat input hold, fast
     - 0.108 ns
     - 0.088 ns
   * - ``kelpfish_lpm`` sign-off setup, hold
     - +1.707, +0.062 ns
     - +1.617, +0.051 ns
   * - ``kelpfish_lpm`` spare places
     - 2 clusters off (missed)
     - met
   * - Decap target of ``kelpfish_lpm``
     - 340 pF called for, 330 set (missed)
     - 330 pF called for and set
   * - ``kelpfish_lpm8`` full-load power
     - 29.28 mW
     - 29.24 mW
   * - ``kelpfish_lpm8`` flat skew, slow
     - 0.477 ns
     - 0.682 ns
   * - ``kelpfish_lpm8`` flat input hold, fast
     - 0.130 ns
     - 0.089 ns
   * - ``kelpfish_lpm8`` sign-off setup, hold
     - +0.960, +0.058 ns
     - +0.972, +0.050 ns
   * - ``kelpfish_lpm8`` spare places
     - met
     - ring cluster 23.4 um (missed)

Not run for this release: the equivalence job against an earlier release's
RTL, and the metal-only rehearsals on the slice, whose base is unchanged.

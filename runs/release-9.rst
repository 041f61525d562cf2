Release 2.6
===========

Release 2.6 is commit 2a125d6, and both products are signed off at it. It
buffers each clock pin of the top on two short rows at the south end of the
centre channel, which brings the clock pins and their root buffers' inputs
within the clock-path limit of 0.2 ns (plan section Clock pin rows, design
review Y10, Y14 and Y15, run record Clock pins 1), and lays out both tops
afresh. The RTL and the slices are unchanged, and the slices' final DEFs equal
release 2.5's to the byte. The release was made in one clone of the
repository at 5b2a647, beside the repository's usual place, on a build folder
that started empty, in this order.

1. ``make -j2 signoff SIGNOFF_FLAGS=--record`` built all four levels, ran the
   sign-off command with ``--record`` on each product's slice and then its
   top, and ran each product's own checks. The command passed at every level,
   with the ``lock`` group comparing the locked limits::

       PASS  drc          3 of 3 items passed, 546 s
       SIGNOFF PASS lpm_slice8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 729 s
       SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 1421 s
       SIGNOFF PASS kelpfish_lpm8: 30 passed; not applicable: frozen, rebuilt, faults, record
       PASS  drc          3 of 3 items passed, 1241 s
       SIGNOFF PASS kelpfish_lpm: 30 passed; not applicable: frozen, rebuilt, faults, record

   Every own check of both products passed, and the call ended with status 0
   after 67 minutes. Among them::

       PASS clock slew kelpfish_lpm func slow: 38574 pins, worst 0.190 ns at clkbuf_14_0__f__00340_/A, SRAM clock pins 0.135 ns at g_slice[0].u_slice/memory[1].bank.sram.macro/A_BIST_CLK, 0 over 0.200 ns
       PASS clock slew kelpfish_lpm8 func slow: 28996 pins, worst 0.188 ns at g_slice[0].u_slice/memory[2].bank.clockgate$_8/CLK, SRAM clock pins 0.125 ns at g_slice[0].u_slice/memory[1].bank.sram.macro/A_BIST_CLK, 0 over 0.200 ns
       PASS clock skew func slow: 0.601 ns (limit 0.70), late arrivals 3.120 at u_spine_pipe.perr_ptr_mid[1]$_DFFE_PP_/CLK to 3.720 ns
       PASS clock skew func slow: 0.681 ns (limit 0.70), late arrivals 2.881 at g_slice[1].u_slice/memory[3].bank.sram.macro/A_BIST_CLK to 3.562 ns
       PASS input hold shift fast: worst 0.078 ns at ring_in_sof (limit 0.075), 0 of 469 timed inputs short
       PASS input hold shift fast: worst 0.101 ns at hdr_port[3] (limit 0.075), 0 of 469 timed inputs short
       PASS power breakdown total: 38.741 mW of standard cells in kelpfish_lpm at full load (limit 41 mW)
       PASS power breakdown total: 29.440 mW of standard cells in kelpfish_lpm8 at full load (limit 30.5 mW)
       PASS decap target kelpfish_lpm8: 280 pF set, busiest copy top 12.193 mW, 67.7 pF switched, 4 times is 271.0 pF, 280 pF in steps of 10 pF (allowed 280 to 290 pF)

   The clock slew lines are the first of each top's twelve (three modes, two
   corners), and the others pass as well. Two earlier record runs on clean
   clones did not make the release: the first, of 146fe4d, failed the 8-port
   top's sign-off in every check that reads its netlist, because the hold
   stage gave a buffer copy and its net one name (run record Clock pins 1);
   the second, of 4a58df2, passed the sign-off command at all four levels and
   every own check but the 8-port top's decap target, which called for 280 pF
   against the 270 pF set. 5b2a647 sets 280 pF.

2. The new record (``runs/signoff.csv``) and ``signoff/pending``, which holds
   no row, were committed in the clone as 2a125d6.

3. On 2a125d6 the clone ran ``signoff run NAME.toml --release`` on each level
   into a folder of its own, the four side by side, and then ``make handoff``.
   The ``lock`` group compared the locked limits and bench with the project
   and passed, and ``record`` matched the committed figures. Every level
   passed::

       signoff run signoff/lpm_slice.toml --release --out <folder>/lpm_slice
       SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/lpm_slice8.toml --release --out <folder>/lpm_slice8
       SIGNOFF PASS lpm_slice8: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/kelpfish_lpm.toml --release --out <folder>/kelpfish_lpm
       SIGNOFF PASS kelpfish_lpm: 31 passed; not applicable: frozen, rebuilt, faults

       signoff run signoff/kelpfish_lpm8.toml --release --out <folder>/kelpfish_lpm8
       SIGNOFF PASS kelpfish_lpm8: 31 passed; not applicable: frozen, rebuilt, faults

   ``make handoff`` reran no layout stage (91 stages up to date, only the
   tops' abstracts and views were written), wrote the hand-off set of the four
   levels with manifests that name 2a125d6, and read it back::

       lpm_slice views: 13 passed, 0 failed
       kelpfish_lpm views: 13 passed, 0 failed
       lpm_slice8 views: 13 passed, 0 failed
       kelpfish_lpm8 views: 13 passed, 0 failed

4. While the release runs of step 3 went on, ``make def-hashes`` wrote the
   SHA-256 of the four final DEFs (``eco/release26/base.sha256``), and the
   file was moved out of the clone before ``make handoff``, so the manifests
   name 2a125d6 clean. The slices' hashes equal release 2.5's.

The figures of the README's target tables, of the integration notes and of
``eco/release26/base.sha256`` come from this build. The integration notes'
tables were printed by ``make integration-figures FIGURES_COMMIT=2a125d6`` for
each product, the routed pictures by ``make top-picture``, and the minimum
periods of the top's mission-mode view (``clk`` 6.41 ns, ``ring_clk`` 8.01 ns
at slow; 6.23 and 8.60 ns in the 8-port top) by ``report_clock_min_period``
on the top's final database with the slice's view, the extraction and the
constraints that the view is written from.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.5
     - Release 2.6
   * - ``kelpfish_lpm`` clock pins, root inputs, slow
     - 0.245 and 0.241, 0.259 and 0.255 ns (missed)
     - 0.058 and 0.062, 0.102 and 0.096 ns
   * - ``kelpfish_lpm`` full-load power
     - 38.78 mW
     - 38.74 mW
   * - ``kelpfish_lpm`` flat skew, slow
     - 0.603 ns
     - 0.601 ns
   * - ``kelpfish_lpm`` flat input hold, fast
     - 0.088 ns
     - 0.078 ns
   * - ``kelpfish_lpm`` sign-off setup, hold
     - +1.617, +0.051 ns
     - +1.236, +0.092 ns
   * - ``kelpfish_lpm8`` clock pins, root inputs, slow
     - 0.251 and 0.248, 0.266 and 0.259 ns (missed)
     - 0.058 and 0.062, 0.088 and 0.094 ns
   * - ``kelpfish_lpm8`` full-load power
     - 29.24 mW
     - 29.44 mW
   * - ``kelpfish_lpm8`` flat skew, slow
     - 0.682 ns
     - 0.681 ns
   * - ``kelpfish_lpm8`` flat input hold, fast
     - 0.089 ns
     - 0.099 ns
   * - ``kelpfish_lpm8`` sign-off setup, hold
     - +0.972, +0.050 ns
     - +1.635, +0.058 ns
   * - ``kelpfish_lpm8`` spare places
     - ring cluster 23.4 um (missed)
     - met
   * - Decap target of ``kelpfish_lpm8``
     - 270 pF called for and set
     - 280 pF called for and set

Not run for this release: the equivalence job against an earlier release's
RTL, and the metal-only rehearsals on the slice, whose base is unchanged.

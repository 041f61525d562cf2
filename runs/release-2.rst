Release 1.1
===========

Release 1.1 is commit af88cc4. It was made in one clone of the repository at
aa047e8, on a build folder that started empty, in this order.

1. ``make signoff SIGNOFF_FLAGS=--record`` built both levels to GDS, ran the
   sign-off command with ``--record`` on the slice and then on the top, and
   ran the project's own checks (Own checks 5). It ended with status 0 after
   4,107 s::

       PASS  mutants      2 of 2 items passed, 643 s
       PASS  lvs          10 of 10 items passed, 653 s
       PASS  drc          3 of 3 items passed, 1222 s
       SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

       PASS  lvs          10 of 10 items passed, 1081 s
       PASS  mutants      2 of 2 items passed, 1097 s
       PASS  drc          3 of 3 items passed, 1934 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  goals        2 of 2 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm: 30 passed; not applicable: frozen, rebuilt, faults, record

2. The new record (``runs/signoff.csv``) was committed in the clone as af88cc4.

3. ``make handoff`` found every layout stage up to date by the content of its
   inputs, wrote the hand-off set of both levels with the mission-mode and the
   test-mode views, and read it back::

       lpm_slice views: 13 passed, 0 failed
       kelpfish_lpm views: 13 passed, 0 failed

   Its manifests name ``af88cc4...-dirty``. The only change in the checkout
   was the four drop maps in ``runs/``, which the drop check of step 1 had
   written there. The drop check now writes them into the build.

4. ``signoff run NAME.toml --release`` on each level, each into a folder of its
   own, so that the top read the slice's recorded run::

       signoff run signoff/lpm_slice.toml --release --out build/signoff/lpm_slice-release
       PASS  gatesim      24 of 24 items passed, 315 s
       PASS  lvs          10 of 10 items passed, 455 s
       PASS  drc          3 of 3 items passed, 480 s
       PASS  record       22 of 22 items passed, 0 s
       SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/kelpfish_lpm.toml --release --out build/signoff/kelpfish_lpm-release
       PASS  gatesim      24 of 24 items passed, 440 s
       PASS  drc          3 of 3 items passed, 1133 s
       PASS  mutants      2 of 2 items passed, 1224 s
       PASS  lvs          10 of 10 items passed, 1254 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm: 31 passed; not applicable: frozen, rebuilt, faults

   The slice's release run took 8 minutes and the top's 21.

   Both reports carry ``"release": true`` and the verdict ``PASS``. In the
   release runs the DRC check leaves out the kit's extra rules for a design of
   over 10,000 cells, as it did for release 1.0. The record runs of step 1 ran
   them and passed.

The layouts are those of the runs Top 11 and Top 12: the final DEF files of
both levels equal, byte for byte, those of the build of 80e34cb.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.0
     - Slice, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Setup slack, slow (ns)
     - 0.113
     - 0.443
     - 1.025
     - 1.447
   * - Hold slack, fast (ns)
     - 0.077
     - 0.087
     - 0.039
     - 0.082
   * - Cell area (um2)
     - 462,921
     - 435,501
     - 512,483
     - 493,669
   * - Synthesized cells
     - 15,574
     - 15,574
     - 12,836
     - 12,848
   * - Power at typical, workload (mW, the sign-off command's)
     - 14.06
     - 13.41
     - 74.69
     - 71.05
   * - Coverage, lines and branches
     - 99.6%, 98.8%
     - 99.6%, 98.8%
     - 99.3%, 98.4%
     - 99.3%, 98.4%
   * - Mutants caught
     - 93.3%
     - 93.3%
     - 93.3%
     - 93.3%

CI trials of ``.ci/run`` with an empty home passed 16 of 16 steps on a clean
clone of aa047e8 (836 s) and on one of 4a05277, which adds the documents of
the release (799 s).

Release 1.0
===========

Release 1.0 is commit dfc6d07. It was made in three steps, all on one build
folder that started empty.

1. ``make signoff SIGNOFF_FLAGS="--record --release"`` on a clean checkout of
   71dc5db built both levels to GDS and ran the project's own checks (Own
   checks 4). The sign-off command takes ``--release`` only in a run of its
   own and stopped at once on both levels::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   ``make handoff`` and ``make top-picture`` followed in the same checkout.

2. ``signoff run signoff/lpm_slice.toml --record``, then the same for the top,
   in that checkout and build (the top reads the slice's run). Both passed,
   the top in one run with LVS and DRC::

       PASS  lvs          10 of 10 items passed, 693 s
       PASS  drc          3 of 3 items passed, 1522 s
       SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

       PASS  mutants      2 of 2 items passed, 1299 s
       PASS  lvs          10 of 10 items passed, 1369 s
       PASS  drc          3 of 3 items passed, 2581 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  goals        2 of 2 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm: 30 passed; not applicable: frozen, rebuilt, faults, record

   The slice's figures equal those of slice run 11. The record was committed
   as dfc6d07 with the records of these runs.

3. A clean checkout of dfc6d07 on the same build: ``make handoff`` found every
   layout stage up to date by the content of its inputs, wrote the hand-off
   set with ``dfc6d07`` in its manifests and read the views back (7 of 7 items
   at each level), and ``signoff run NAME.toml --release`` ran on each level,
   each into a folder of its own so that the top read the slice's recorded run::

       signoff run signoff/lpm_slice.toml --release --out build/signoff/lpm_slice-release
       PASS  lvs          10 of 10 items passed, 742 s
       PASS  drc          3 of 3 items passed, 772 s
       PASS  record       22 of 22 items passed, 0 s
       SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/kelpfish_lpm.toml --release --out build/signoff/kelpfish_lpm-release
       PASS  drc          3 of 3 items passed, 1322 s
       PASS  lvs          10 of 10 items passed, 1442 s
       PASS  mutants      2 of 2 items passed, 1452 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm: 31 passed; not applicable: frozen, rebuilt, faults

   Both reports carry ``"release": true`` and the verdict ``PASS``. The
   slice's run took 13 minutes and the top's 24.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup slack, slow (ns)
     - 0.113
     - 1.025
   * - Hold slack, fast (ns)
     - 0.077
     - 0.039
   * - Cell area (um2)
     - 462,921
     - 512,483 (top level)
   * - Synthesized cells
     - 15,574
     - 12,836 (top level)
   * - Coverage, lines and branches
     - 99.6%, 98.8%
     - 99.3%, 98.4%
   * - Mutants caught
     - 93.3% (28 of 30)
     - 93.3% (28 of 30)
   * - Lookup rate (Mpps)
     - 91.29
     - 91.29

The two levels' release runs ran side by side; the top's ``levels`` and
``power`` groups read the slice's run of step 2, on the same GDS and RTL.
The SRAMs are checked as black boxes, and density was not checked by the
sign-off command.

A second clean checkout, of fe4ad42 (release 1.0 with documents only), with
an empty build folder, then ran ``make signoff SIGNOFF_FLAGS=--record`` whole.
It rebuilt the same DEF at both levels and gave both verdicts in one run,
writing figures equal to the committed record::

    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kelpfish_lpm: 30 passed; not applicable: frozen, rebuilt, faults, record

Its own checks had not all ended when this was written; those of the same
layouts are in own checks 4.

Release 2.0
===========

Release 2.0 is commit 7aad17e. It signs off both products, the 24-port block
(``kelpfish_lpm``, ``lpm_slice``) and the 8-port variant (``kelpfish_lpm8``,
``lpm_slice8``). It was made in one clone of the repository at 8be12a8, on a
build folder that started empty, in this order.

1. ``make -j2 signoff SIGNOFF_FLAGS=--record`` built the four levels to GDS,
   the two products side by side, ran the sign-off command with ``--record``
   on each product's slice and then its top, and ran each product's own checks
   (Own checks 6). It ended with status 0 after 4,970 s::

       PASS  drc          3 of 3 items passed, 1373 s
       SIGNOFF PASS lpm_slice8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 1771 s
       SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 2596 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  goals        2 of 2 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm8: 30 passed; not applicable: frozen, rebuilt, faults, record
       PASS  drc          3 of 3 items passed, 2196 s
       SIGNOFF PASS kelpfish_lpm: 30 passed; not applicable: frozen, rebuilt, faults, record

2. The new record (``runs/signoff.csv``, now with rows of all four levels) was
   committed in the clone as 7aad17e.

3. ``make handoff`` brought each product's layouts up to date, which reran no
   layout stage (85 stages up to date, only the tops' abstracts and views were
   written), wrote the hand-off set of the four levels and read it back::

       lpm_slice views: 13 passed, 0 failed
       kelpfish_lpm views: 13 passed, 0 failed
       lpm_slice8 views: 13 passed, 0 failed
       kelpfish_lpm8 views: 13 passed, 0 failed

   Its manifests name ``7aad17e5f5069997cb6b055804eba567c85dc6df``, with no
   ``-dirty``.

4. ``signoff run NAME.toml --release`` on each level, each into a folder of
   its own, the four side by side, so that each top read its slice's recorded
   run::

       signoff run signoff/lpm_slice.toml --release --out build/signoff/lpm_slice-release
       PASS  drc          3 of 3 items passed, 1160 s
       PASS  record       22 of 22 items passed, 0 s
       SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/lpm_slice8.toml --release --out build/signoff/lpm_slice8-release
       PASS  drc          3 of 3 items passed, 979 s
       PASS  record       22 of 22 items passed, 0 s
       SIGNOFF PASS lpm_slice8: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/kelpfish_lpm.toml --release --out build/signoff/kelpfish_lpm-release
       PASS  drc          3 of 3 items passed, 1719 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm: 31 passed; not applicable: frozen, rebuilt, faults

       signoff run signoff/kelpfish_lpm8.toml --release --out build/signoff/kelpfish_lpm8-release
       PASS  drc          3 of 3 items passed, 1836 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm8: 31 passed; not applicable: frozen, rebuilt, faults

   Each ended with status 0; the last finished 7,079 s after step 1 began.

Main figures of the record
--------------------------

==================== ============== ================== ============== ==================
Figure               ``lpm_slice``  ``kelpfish_lpm``   ``lpm_slice8`` ``kelpfish_lpm8``
==================== ============== ================== ============== ==================
Setup slack, slow    +0.443 ns      +1.582 ns          +0.444 ns      +1.279 ns
Hold slack, fast     +0.087 ns      +0.084 ns          +0.076 ns      +0.070 ns
Cells at synthesis   15,574         13,502             9,429          13,410
Cell area            435,501 um2    496,189 um2        289,957 um2    504,133 um2
``lookup_mpps``      91.29          91.29              52.92          52.92
==================== ============== ================== ============== ==================

The 24-port slice's figures and final DEF equal those of release 1.1. Its top
was synthesized with the slices as black boxes, as every build now does (design
review V11), so the top's netlist and layout are new: 13,502 cells at
synthesis against 12,848, setup +1.582 ns against +1.447 ns, hold +0.084 ns
against +0.082 ns. Both 24-port levels were signed off again here.

A first attempt at this release, from 8033505, was stopped. Its sign-off and
own checks passed, but its hand-off found the tops' stamps changed, because in
the parallel make the top had been synthesized and floorplanned before the
slice views were complete. It laid out both tops again and rebuilt the 24-port
GDS but not the variant's, and the variant's release run then failed LVS on a
GDS that did not match the new database (design review V12). The flow was
fixed (commits 8f7d890 and 8be12a8) and the release run again from a new
clone.

Not run here: the bad-input targets, which ran on the variant's first layout
(Own checks 6) and on the release 1.1 build for the 24-port block (Own checks
5), and the kit's extra DRC rules in the release runs, which the command
leaves out above 10,000 cells; the record runs of step 1 ran them.

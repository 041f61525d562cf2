Release 2.2
===========

Release 2.2 is commit 0c19666. It signs off both products, the 24-port block
(``kelpfish_lpm``, ``lpm_slice``) and the 8-port variant (``kelpfish_lpm8``,
``lpm_slice8``), with one change of function: a duplicate-address Neighbor
Solicitation whose first target byte is 0xFF is kind 1. The change is a
metal-only change of release 2.1's tops, and the slices are release 2.1's
(Release 2.2 change). The release was made in one clone of the repository at
f8daaa4, on a build folder that started empty, in this order.

1. ``make -j2 signoff SIGNOFF_FLAGS=--record`` built the slices and each top's
   base from release 2.1's RTL, compared the four final DEFs with release
   2.1's hashes, made the change on each top's base, ran the sign-off command
   with ``--record`` on each product's slice and then its changed top, and ran
   each product's own checks (Own checks 8). The sign-off command passed at
   every level, with ``frozen`` at both tops::

       PASS  drc          3 of 3 items passed, 1408 s
       SIGNOFF PASS lpm_slice8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 1734 s
       SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  frozen       14 of 14 items passed, 337 s
       PASS  drc          3 of 3 items passed, 2646 s
       SIGNOFF PASS kelpfish_lpm8: 31 passed; not applicable: rebuilt, faults, record
       PASS  drc          3 of 3 items passed, 2247 s
       SIGNOFF PASS kelpfish_lpm: 31 passed; not applicable: rebuilt, faults, record

   The call ended with status 0 after 10,354 s, with every own check passed.
   Other runs shared the machine for its first hour.

2. The new record (``runs/signoff.csv``) was committed in the clone as
   0c19666.

3. ``make handoff`` brought each product's layouts up to date, which reran no
   layout stage (92 stages up to date, only the tops' abstracts and views were
   written), wrote the hand-off set of the four levels and read it back::

       lpm_slice views: 13 passed, 0 failed
       kelpfish_lpm views: 13 passed, 0 failed
       lpm_slice8 views: 13 passed, 0 failed
       kelpfish_lpm8 views: 13 passed, 0 failed

   Its manifests name ``0c19666d4b3cce8ce12ef56af579b5068922824a``, with no
   ``-dirty``.

4. ``signoff run NAME.toml --release`` on each level, each into a folder of
   its own, the four side by side::

       signoff run signoff/lpm_slice.toml --release --out build/signoff/lpm_slice-release
       PASS  drc          3 of 3 items passed, 1217 s
       PASS  goals        1 of 1 items passed, 0 s
       PASS  record       22 of 22 items passed, 0 s
       SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/lpm_slice8.toml --release --out build/signoff/lpm_slice8-release
       PASS  drc          3 of 3 items passed, 1057 s
       PASS  goals        1 of 1 items passed, 0 s
       PASS  record       22 of 22 items passed, 0 s
       SIGNOFF PASS lpm_slice8: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/kelpfish_lpm.toml --release --out build/signoff/kelpfish_lpm-release
       PASS  frozen       14 of 14 items passed, 644 s
       PASS  drc          3 of 3 items passed, 1972 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  goals        2 of 2 items passed, 0 s
       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm: 32 passed; not applicable: rebuilt, faults

       signoff run signoff/kelpfish_lpm8.toml --release --out build/signoff/kelpfish_lpm8-release
       PASS  frozen       14 of 14 items passed, 745 s
       PASS  drc          3 of 3 items passed, 2125 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  goals        2 of 2 items passed, 0 s
       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm8: 32 passed; not applicable: rebuilt, faults

   Each ended with status 0; the last finished 12,824 s after step 1 began.
   At both tops ``frozen`` compared the changed top with release 2.1's base
   layout, rebuilt in the same build.

The ``frozen`` figures
----------------------

=========================== ================== ==================
Figure                      ``kelpfish_lpm``   ``kelpfish_lpm8``
=========================== ================== ==================
``cells_added``             0                  0
``cells_removed``           0                  0
``cells_resized``           0                  0
``cells_moved``             0                  0
``nets_rerouted``           27                 32
=========================== ================== ==================

``ports``, ``base_layers``, ``pins`` and ``outline`` passed with no change,
the changes on Metal1 to Metal5 and their vias all lie on the nets under
``except``, and no ``except`` name matched nothing.

Main figures of the record
--------------------------

==================== ============== ================== ============== ==================
Figure               ``lpm_slice``  ``kelpfish_lpm``   ``lpm_slice8`` ``kelpfish_lpm8``
==================== ============== ================== ============== ==================
Setup slack, slow    +0.385 ns      +1.680 ns          +0.456 ns      +0.942 ns
Hold slack, fast     +0.039 ns      +0.075 ns          +0.075 ns      +0.084 ns
Cells at synthesis   15,574         13,517             9,429          13,434
Cell area            455,413 um2    499,276 um2        296,125 um2    499,840 um2
``lookup_mpps``      91.29          91.29              52.92          52.92
==================== ============== ================== ============== ==================

The slices' figures equal release 2.1's, since their layouts are release
2.1's. The tops' cell area is release 2.1's, since the change only wires
spares that were placed. Cells at synthesis count this release's RTL: 15 and
24 more than release 2.1's tops (13,502 and 13,410), since synthesis maps the
new test in its own way. The variant top's setup slack moved from +0.928 to
+0.942 ns and its hold from +0.085 to +0.084 ns, on paths away from the change
(Release 2.2 change).

Not run here: the kit's extra DRC rules in the release runs, which the command
leaves out above 10,000 cells (the record runs of step 1 ran them), and the
bad-input targets other than those listed in Own checks 8 and Release 2.2
change.

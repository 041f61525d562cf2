Release 2.1
===========

Release 2.1 is commit 0661c9e. It signs off both products, the 24-port block
(``kelpfish_lpm``, ``lpm_slice``) and the 8-port variant (``kelpfish_lpm8``,
``lpm_slice8``), with spare cells and decap cells at all four levels and no
change of function. It was made in one clone of the repository at 8221a9f, on
a build folder that started empty, in this order.

1. ``make -j2 signoff SIGNOFF_FLAGS=--record`` built the four levels to GDS,
   the two products side by side, ran the sign-off command with ``--record``
   on each product's slice and then its top, and ran each product's own checks
   (Own checks 7). The sign-off command passed at every level::

       PASS  drc          3 of 3 items passed, 1483 s
       SIGNOFF PASS lpm_slice8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 1830 s
       SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       PASS  drc          3 of 3 items passed, 2773 s
       SIGNOFF PASS kelpfish_lpm8: 30 passed; not applicable: frozen, rebuilt, faults, record
       PASS  drc          3 of 3 items passed, 2350 s
       SIGNOFF PASS kelpfish_lpm: 30 passed; not applicable: frozen, rebuilt, faults, record

   The call ended with status 2 after 11,251 s, because the scan capture check
   failed at all four levels on the spare flip-flops, which it took for scan
   flip-flops missing from the chains (design review W11). Every other own
   check passed. The check was corrected in commit 4145cf4, which changes no
   input of the layouts, and passed at all four levels on this build (Own
   checks 7). Other runs shared the machine, which made the call slower than
   the 4,970 s of release 2.0.

2. The new record (``runs/signoff.csv``) was committed in the clone as
   0661c9e.

3. ``make handoff`` brought each product's layouts up to date, which reran no
   layout stage (85 stages up to date, only the tops' abstracts and views were
   written), wrote the hand-off set of the four levels and read it back::

       lpm_slice views: 13 passed, 0 failed
       kelpfish_lpm views: 13 passed, 0 failed
       lpm_slice8 views: 13 passed, 0 failed
       kelpfish_lpm8 views: 13 passed, 0 failed

   Its manifests name ``0661c9e8dd813776bcc22b246f06f89f1cf41737``, with no
   ``-dirty``.

4. ``signoff run NAME.toml --release`` on each level, each into a folder of
   its own, the four side by side::

       signoff run signoff/lpm_slice.toml --release --out build/signoff/lpm_slice-release
       PASS  drc          3 of 3 items passed, 1262 s
       PASS  goals        1 of 1 items passed, 0 s
       PASS  record       22 of 22 items passed, 0 s
       SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/lpm_slice8.toml --release --out build/signoff/lpm_slice8-release
       PASS  drc          3 of 3 items passed, 1059 s
       PASS  goals        1 of 1 items passed, 0 s
       PASS  record       22 of 22 items passed, 0 s
       SIGNOFF PASS lpm_slice8: 30 passed; not applicable: frozen, rebuilt, levels, faults

       signoff run signoff/kelpfish_lpm.toml --release --out build/signoff/kelpfish_lpm-release
       PASS  drc          3 of 3 items passed, 1808 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  goals        2 of 2 items passed, 0 s
       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm: 31 passed; not applicable: frozen, rebuilt, faults

       signoff run signoff/kelpfish_lpm8.toml --release --out build/signoff/kelpfish_lpm8-release
       PASS  drc          3 of 3 items passed, 1929 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  goals        2 of 2 items passed, 0 s
       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS kelpfish_lpm8: 31 passed; not applicable: frozen, rebuilt, faults

   Each ended with status 0; the last finished 13,514 s after step 1 began.
   The variant slice's die-area goal is now its outline (1,094,447 um2 at
   most, 1,094,446 um2 drawn), which ``goals`` passed.

Main figures of the record
--------------------------

==================== ============== ================== ============== ==================
Figure               ``lpm_slice``  ``kelpfish_lpm``   ``lpm_slice8`` ``kelpfish_lpm8``
==================== ============== ================== ============== ==================
Setup slack, slow    +0.385 ns      +1.680 ns          +0.456 ns      +0.928 ns
Hold slack, fast     +0.039 ns      +0.075 ns          +0.075 ns      +0.085 ns
Cells at synthesis   15,574         13,502             9,429          13,410
Cell area            455,413 um2    499,276 um2        296,125 um2    499,840 um2
``lookup_mpps``      91.29          91.29              52.92          52.92
==================== ============== ================== ============== ==================

Against release 2.0 the slices' cell area holds the spares and tie cells
(10,059 um2 and 5,944 um2) and more hold cells. The synthesis netlists are
those of release 2.0, since the spares and decaps are added by the layout.
The slice's hold slack fell from +0.087 ns to +0.039 ns, at an SRAM data input
at the fast corner: hold is now repaired on the routed wires with 0.1 ns in
hand at the flow's nominal extraction, which the command reads with 0.88 times
the capacitance at fast (design review W6). The variant top's setup slack fell
from +1.279 ns to +0.928 ns and stays far above the slice's.

Not run here: the kit's extra DRC rules in the release runs, which the command
leaves out above 10,000 cells (the record runs of step 1 ran them), and the
bad-input targets other than those listed in Own checks 7.

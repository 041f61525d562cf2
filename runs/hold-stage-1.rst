Hold stage 1: hold on the sign-off extraction
=============================================

Release 2.2's 24-port slice reported +0.102 ns of hold at fast in the flow's
final timing report, and the sign-off command +0.039 ns. The flow timed one
file of the layout tool's own extraction at both corners, while sign-off
extracts with OpenRCX and scales the capacitance by 0.88 at fast. On release
2.2's routed slice, with the constraints read after the parasitics, hold at
fast read:

============================================================ ============
Parasitics                                                   Hold at fast
============================================================ ============
Layout tool's extraction, as the flow wrote it               +0.094 ns
The same file with ``*C_UNIT 0.88 PF``                       +0.069 ns
OpenRCX, the project's extraction script, fast copy          +0.039 ns
Sign-off command                                             +0.039 ns
============================================================ ============

The project's fast copy of release 2.2's final DEF equals the sign-off
command's fast SPEF in every line but the date. In the layout tool it gives
+0.0389 ns of hold at fast and +0.3846 ns of setup at slow (slow copy), against
sign-off's +0.0387 and +0.3852 ns. The extraction failed, as it should, on the
placed DEF (no routed signal net) and on a DEF that does not exist.

The flow's own report differed from the second row by the order of reading.
The port budgets count from the mean clock arrival when the constraints are
read, and the final stage read them before the parasitics. On the 8-port
slice that put +0.068 ns on an input port path that sign-off times at +0.075
ns, so the final stage now reads the constraints again after the parasitics.

Fix
---

The hold stage runs between the detailed route and the fill (plan, Parasitics
and hold). It was run on copies of release 2.2's routed databases, and the
slices' final layouts were timed again by ``signoff run --only timing``.
Figures are in ns, at fast for hold and at slow for setup, in mode ``func``.
Before is the stage's first report and after is the final report. The tops'
stage ran on the base layers of release 2.1, and their final report is that
of the changed top, which the change stage made from the base. The sign-off
figures before are release 2.2's.

============= ========= ======== ======= ======== ======== ======== ========== =====
Level         Hold      Sign-off Cells   Hold     Sign-off Setup    Sign-off   Stage
              before    before   added   after    after    before,  setup      time
                                                           after    after
============= ========= ======== ======= ======== ======== ======== ========== =====
lpm_slice     +0.039    +0.039   83      +0.101   +0.101   +0.385,  +0.208     47 s
                                                           +0.208
lpm_slice8    +0.075    +0.075   9       +0.104   +0.104   +0.456,  +0.457     27 s
                                                           +0.456
kelpfish_lpm  +0.083    +0.083   0       +0.083   not run  +1.682,  not run    27 s
                                                           +1.682
kelpfish_lpm8 +0.085    +0.084   0       +0.084   not run  +0.928,  not run    31 s
                                                           +0.942
============= ========= ======== ======= ======== ======== ======== ========== =====

The stage's report of the 24-port slice::

    round 0 func fast: hold WNS 0.039 ns, TNS 0.000 ns, 86 ends below 0.10 ns
    round 0 func slow: setup WNS 0.385 ns, TNS 0.000 ns
    round 1 func fast: hold WNS 0.101 ns, TNS 0.000 ns, 0 ends below 0.10 ns
    round 1 func slow: setup WNS 0.208 ns, TNS 0.000 ns

Of the 86 ends, 77 were SRAM inputs. The first try padded every end near the
margin too, with 876 cells, and setup at slow fell to +0.034 ns once they
were routed, so the stage failed on its setup check. The repair now pads only
the ends below the margin. It costs the 24-port slice 0.177 ns of setup at
slow, which leaves +0.208 ns, above the setup margin of 0.2 ns. No end of either top was below 0.05 ns in any mode (+0.075 ns in
``shift`` and ``capture`` at the 24-port top), so the stage left both bases as
they were, and their final DEFs still equal release 2.1's.

Rebuild
-------

The flow was then run from synthesis at all four levels in an empty build
folder. Both slices routed to the same DEF as release 2.2's, and the stage
gave them the figures above. The slices' final DEFs no longer equal release 2.1's, so
``make slice-base`` failed at both products::

    FAIL base lpm_slice: build/rebuild/lpm_slice/final.def has SHA-256 f8235dd566694ffc, release 2.1's final DEF has e5aa2ad23ac99c35

The top bases were built on the new slices' views and clock arrivals, and
neither equals release 2.1's top (``top-base`` failed at both products), so
the change stage did not run. On the rebuilt bases:

============== ======== ====== ======== ======== ========= ========= ==========
Base           Hold     Cells  Hold     Sign-off Setup     Sign-off  Stage time
               before   added  after    hold     after     setup
============== ======== ====== ======== ======== ========= ========= ==========
kelpfish_lpm   +0.043   2      +0.055   +0.055   +1.432    +1.431    74 s
kelpfish_lpm8  +0.091   0      +0.091   not run  +0.970    not run   27 s
============== ======== ====== ======== ======== ========= ========= ==========

The sign-off figures of the 24-port base come from ``signoff run --only
timing`` on a copy of the top's configuration that names the rebuilt base and
slice, without its ``[frozen]`` table.

The two cells of the 24-port base are delay cells at the scan inputs of two
spine registers (``u_spine_pipe.bist_inject_mid``), and setup did not change.
That base has 0.25 ns less setup at slow than release 2.1's base on the same
extraction (+1.682 ns).

Open
----

Sign-off timing was not run on the changed tops of release 2.2's bases,
because the stage left those layouts as they were and their reports agree
with release 2.2's sign-off figures, nor on the rebuilt 8-port base. A hold
cell that the stage put ahead of a slice pin would be placed like any other,
a case that no run has met. The sign-off runs judged only the timing group.

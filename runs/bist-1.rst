BIST run 1: gate-level bist runs of both levels
===============================================

The ``bist`` runs (``test=bist`` and ``test=bist,seed=2``) were simulated on
the final netlists of the slice and of the top by the gate-level group of the
sign-off runs of the release build (commit 71dc5db, the release record), and
by the own check of SRAM selects in ``make signoff`` on the same build. The
lines below were pulled from their logs by::

    scripts/bist_record.py --slice build/signoff/lpm_slice --top build/signoff/kelpfish_lpm

Both gate-level groups passed (``PASS gatesim 24 of 24 items passed``, in 428
s of the slice's run and 560 s of the top's), and so did the record script.
Every line below was printed alike from all four starts (``seed1``,
``seed2``, ``seed3`` and ``ones``), and the top printed the same ``bist:``
lines as the slice.

Netlist and RTL
---------------

In the slice's runs the flattened netlist defines ``lpm_slice``, and all four
copies of the bench run it, so the slice under BIST (1 with ``seed=1``, 2 with
``seed=2``) and its partner are netlist. The top around them is RTL::

    SIGNOFF netlist 4 times, places kelpfish_lpm_tb.dut.g_slice[0].u_slice, kelpfish_lpm_tb.dut.g_slice[1].u_slice, kelpfish_lpm_tb.dut.g_slice[2].u_slice, kelpfish_lpm_tb.dut.g_slice[3].u_slice

In the top's runs the netlist defines ``kelpfish_lpm`` alone, and its four
``lpm_slice`` instances are built from the slice RTL, with the slice's
assertions in force::

    SIGNOFF netlist once, places kelpfish_lpm_tb.dut

The own check simulated the slice netlist under the top RTL, and both netlists
together.

Results
-------

March C- on the good banks, and the final background read back through
lookups (``seed=1``)::

    bist: slice 3 done after 10300 cycles
    bist: slice 3 passed March C- in banks 0 to 3, BIST_RESULT 0x00000000
    bist: slice 1 done after 10300 cycles
    bist: slice 1 passed March C- in banks 0 to 3, BIST_RESULT 0x00000000
    bist: slice 1 row 479 holds the final checkerboard in banks 0 to 3, 32 probe results correct

The injected bank::

    bist: slice 1 failed in injected bank 0 and passed in the other three, BIST_RESULT 0x00000010
    bist: slice 2 failed in injected bank 0 and passed in the other three, BIST_RESULT 0x00000100

Return to service (``seed=1``). The slice stays stale after two full reloads
that follow writes it missed, and after a commit without full reload with its
``SLICE_CTRL`` bit set again, and it takes no lookup in that time::

    bist: slice 1 stale at commit 3 (full reload 1) after a full reload that includes writes made before its BIST, SLICE_STATUS 0x100191a1
    bist: slice 3 fresh at commit 3 (full reload 1) after a full reload made wholly after its BIST, SLICE_STATUS 0x100199a1
    bist: slice 1 stale at commit 4 (full reload 1) after a full reload that includes writes made during BIST, SLICE_STATUS 0x100199a1
    bist: slice 1 stale at commit 5 (full reload 0) after a commit without full reload and SLICE_CTRL 0xF, SLICE_STATUS 0x100191a1
    bist: slice 1 served none of 243 results in 1000 cycles while stale with its SLICE_CTRL bit set
    bist: slice 1 in service at commit 6 (full reload 1), its SLICE_CTRL bit set since commit 5, SLICE_STATUS 0x10019991
    bist: slice 1 alone served 380 lookups after commit 6 (full reload 1)
    bist: slice 3 alone served 379 lookups after commit 6 (full reload 1)

No SRAM selected while the slice has no access, from the own check on both
netlists::

    PASS sram test=bist on the netlists build/kelpfish_lpm/final.v, build/lpm_slice/final.v: 16 macros, slice 1 idle 10340 cycles during BIST of slice 3, slice 3 idle 10340 cycles during BIST of slice 1, 251700 selects at 876936 clock edges each with an access on its own port
    PASS sram test=bist,seed=2 on the netlists build/kelpfish_lpm/final.v, build/lpm_slice/final.v: 16 macros, slice 2 idle 10340 cycles during BIST of slice 0, slice 0 idle 10340 cycles during BIST of slice 2, 250965 selects at 874304 clock edges each with an access on its own port

The slice netlist under the top RTL gave the same counts.

.. list-table::
   :header-rows: 1

   * - Fact
     - Bench of d165bd0
     - Bench and own checks of 71dc5db
   * - Good banks pass
     - Checked, not printed
     - One line per run with ``BIST_RESULT``
   * - Injected bank fails
     - Printed before its check
     - Printed once the check has passed
   * - Stale until a full reload
     - Checked, not printed
     - Commit number, flag and ``SLICE_STATUS`` printed, and no lookup
       allowed while stale with ``SLICE_CTRL`` set
   * - No SRAM selected while idle
     - RTL assertions, absent from the slice netlist
     - Pin monitor in the own check, on RTL and netlists

The twelve runs of the sign-off bench on the RTL took 21.0 s of simulation
with the added checks (``signoff run signoff/lpm_slice.toml --only bench``).

What was not checked
--------------------

The sign-off bench cannot check SRAM selects, because its design check refuses
a bench that reaches inside the design (``bench/inside`` on the first try with
the monitor in the bench). The rule is checked in the own check only, in the
four-state simulator, and only in the two windows of each run, of 10,340 core
cycles each, in which a slice is idle while its partner runs BIST. Outside
these windows the monitor checks only that every select comes with a read or
write on its own port at a macro clock edge.

The bench checks the result bits of each BIST run, its length as seen over the
ring, and the final background, but not the order of the March C- elements.
Both runs inject bank 0. The top's runs exercise the slice RTL, not its
netlist. That a slice takes no key between the full-reload commit and its flip
is left to the scoreboard's version check.

The RTL ``resets`` run in the four-state simulator prints failures of the
``port_switch`` assertion of all 16 SRAM wrappers at 214 ns, on commit d165bd0
as well. The run still ends in ``BENCH PASS``, and the two-state sign-off
runs do not show it. It was not traced.

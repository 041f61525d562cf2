Slice sign-off run 11: after the second gating redesign
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 45a45eb
with an empty build folder built the slice from its RTL and ran the full
sign-off command on it. The slice's layout is the same DEF as that of the
later commits (d21331e and after only change the top's flow)::

    PASS  bench        15 of 15 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  electrical   28 of 28 items passed, 238 s
    PASS  slack        63 of 63 items passed, 247 s
    PASS  gatesim      24 of 24 items passed, 574 s
    PASS  mutants      2 of 2 items passed, 731 s
            note: survivor 7 (all): rtl/slice/lpm_slice.sv:127: ... inverted in '!rst_n', in the logic of engine_enable
            note: survivor 31 (all): rtl/slice/walk.sv:98: engine[3].walk.decode_slot is never reset
    PASS  lvs          10 of 10 items passed, 807 s
    PASS  drc          3 of 3 items passed, 1518 s
    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (80b3906)
     - Run 11 (45a45eb)
   * - Setup slack, slow (ns)
     - 0.187
     - 0.113
   * - Hold slack, fast (ns)
     - 0.081
     - 0.077
   * - Cell area (um2)
     - 456,285
     - 462,921
   * - Synthesized cells
     - 15,328
     - 15,574
   * - Power of one slice, workload (mW)
     - 15.29
     - 14.06
   * - Lookup rate (Mpps)
     - 90.83
     - 91.29

The two surviving mutants are equivalent at the ports, with the reasons in the
testbench notes (Surviving mutants). The SRAMs are checked as black boxes, and
density was not checked by the sign-off command.

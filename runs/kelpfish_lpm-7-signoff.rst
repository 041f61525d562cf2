Top run 7: full sign-off of the frozen top
==========================================

The whole sign-off command ran on the top of commit 80b3906 with its four
slices, after the slice had passed its own full run on the same GDS and RTL
(``levels`` reads that run). A full top run takes 48 minutes, 20 of them in
DRC.

First run
---------

The first run (interrupted in DRC, because LVS had already failed) found three
faults::

    FAIL  structure    6 of 7 items passed, 28 s
            fail unread_input: 224 unread inputs not listed under [[allow]] what = "unread_input": hdr_data[0], ...
    FAIL  crossings    2 of 4 items passed, 198 s
            fail unlisted/func: 8057 crossings with no [[crossing]] entry: ...
    FAIL  lvs          9 of 10 items passed, 1448 s
            fail gds/macros: 1 macros differ from their own GDS files: lpm_slice

The configuration had no entries for the crossings between ``clk`` and
``ring_clk`` and for the resets. They are now listed by scheme: the Gray
pointers and the snapshot handshake as synchronizers, the FIFO words and the
held snapshot as qualified data, the resets as resets in ``func``, and the
bypassed resets of the test modes as other. The header bits that no key kind
reads are listed as unread inputs.

The LVS fault was in the GDS merge of the top. It moves the instances of the
slice's copies of kit cells onto the kit's cells, and changing an instance in
place reorders the parent's instance list, so the later instances of each
list were never moved and were deleted with the copy. 47,836 standard cells of
each slice were lost (206,282 instances of 21 kinds against 254,118 of 79 in
the slice's GDS). The merge now saves the instance arrays, deletes the copy
and inserts them again, and stops when the instance count changes.

Second run
----------

::

    PASS  crossings    8 of 8 items passed, 237 s
    PASS  gatesim      24 of 24 items passed, 644 s
    PASS  lvs          10 of 10 items passed, 1667 s
    FAIL  drc          3 of 4 items passed, 2899 s
            fail rule/topmetal2_pin_Offgrid: 64 of '3.1 topmetal2_pin_Offgrid: topmetal2_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (308.91, 0.00) in kelpfish_lpm, ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL kelpfish_lpm (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

The supply taps were placed at tenths of the die width (312.912 um for the
first), on 1 nm. They are now rounded to 10 nm.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
   * - Setup slack, func slow (ns)
     - 0.586
   * - Hold slack, worst (ns)
     - 0.013 (shift and capture, fast); func 0.090 fast
   * - Clock latency, skew of the top's own registers (ns)
     - 2.750, 0.556
   * - Lines, branches covered
     - 99.3%, 98.3%
   * - Mutants killed, control mutants
     - 90%, 80%
   * - Workload power, the sign-off command's own (mW)
     - 83.1, of which the slices' and SRAMs' 61.2
   * - Static IR drop, the sign-off command's own
     - 0.23%
   * - DRC markers
     - 64 (TopMetal2 pins off grid)

Third run
---------

On the layout with the taps on grid (commit 7c8a3ee, the same as
80b3906 but for the tap positions), every group passes::

    PASS  lvs          10 of 10 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 2826 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS kelpfish_lpm: 30 passed; not applicable: frozen, rebuilt, faults, record

The slack, clock, power and coverage figures are those of the second run.

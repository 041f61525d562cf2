Gate-flat run 1: the bench on both routed netlists flat
=======================================================

``make check-gate-flat`` ran every run of the bench on the routed top netlist
(``final.v`` of ``kelpfish_lpm``), with all four slice instances built from the
routed slice netlist (``final.v`` of ``lpm_slice``). The simulator ran in four
states from X, with the kit's cell and SRAM models, ``-DFUNCTIONAL`` and the
specify blocks off. The layouts were those of release 1.0, read from a frozen
copy of the release build through ``SLICE_BUILD`` and ``TOP_BUILD``, and the
scripts were those of commit f40bbe6. No RTL file of the design is on the
command line of a run (``sim.cmd`` in the run's folder), so the top and the
slices can only come from the netlists.

Netlist of each instance
------------------------

A census module is bound into the top and into the slice, and a counter into
every cell type without logic that the netlists use, here ``sg13g2_tiehi`` and
``sg13g2_antennanp``. Each counter adds itself to the census of the nearest
slice instance above it, or of the top, and each census prints its
hierarchical name and count at 1 ns. The check reads the same counts from the
netlist files. A run fails if a census line differs from the file, if an
instance of the top netlist has no census line, or if a census names an
instance that the top netlist lacks. The routed slice holds 740 tie cells,
its synthesized netlist 5 and its RTL none, so the count tells the routed
netlist from both. The top's 1,413 are 291 tie and 1,122 antenna cells.

Cells with logic are left out of the count because of its cost. With a counter
in every cell type, the ``workload`` run took 917 s instead of 35 s.

The check first prints what it read from the files::

    gate-flat: census of the cells without logic (sg13g2_antennanp, sg13g2_tiehi)
    gate-flat: kelpfish_lpm of /var/cache/kelpfish/ref10/kelpfish_lpm/final.v holds 1413 and lpm_slice at g_slice[0].u_slice, g_slice[1].u_slice, g_slice[2].u_slice, g_slice[3].u_slice
    gate-flat: lpm_slice of /var/cache/kelpfish/ref10/lpm_slice/final.v holds 740

The ``workload`` run printed these lines, and the other eleven runs printed
the same five::

    gate-flat: lpm_slice kelpfish_lpm_tb.dut.g_slice[0].u_slice holds 740 census cells
    gate-flat: lpm_slice kelpfish_lpm_tb.dut.g_slice[1].u_slice holds 740 census cells
    gate-flat: lpm_slice kelpfish_lpm_tb.dut.g_slice[2].u_slice holds 740 census cells
    gate-flat: lpm_slice kelpfish_lpm_tb.dut.g_slice[3].u_slice holds 740 census cells
    gate-flat: kelpfish_lpm kelpfish_lpm_tb.dut holds 1413 census cells

Results
-------

All twelve runs passed. Two runs went side by side with two threads each. The
machine carried a load of 15 to 25 from other work. Make took 461 s, for 862 s
of simulation. An earlier run of the same check, before two changes to the
script's error handling and log cap, took 432 s for 839 s with the same
verdicts.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - Results of slices 0, 1, 2, 3
     - Verdict
   * - ``workload``
     - 67
     - 4527, 3132, 226, 0
     - PASS
   * - ``quarter``
     - 49
     - 776, 1, 0, 0
     - PASS
   * - ``idle``
     - 27
     - 176, 180, 157, 51
     - PASS
   * - ``capacity_v6``
     - 36
     - 1140, 1133, 1127, 1123
     - PASS
   * - ``capacity_v4``
     - 44
     - 2281, 1871, 1707, 1619
     - PASS
   * - ``subnet``
     - 29
     - 748, 735, 715, 631
     - PASS
   * - ``keys``
     - 59
     - 3758, 2822, 866, 303
     - PASS
   * - ``resets``
     - 116
     - 8350, 5659, 570, 24
     - PASS
   * - ``ring``
     - 91
     - 11434, 7981, 1150, 602
     - PASS
   * - ``gating``
     - 66
     - 3654, 3281, 2534, 2300
     - PASS
   * - ``bist``
     - 190
     - 16570, 427, 1488, 379
     - PASS
   * - ``bist`` with ``seed=2``
     - 88
     - 9822, 7769, 412, 569
     - PASS

Each run ends with a line of this form::

    PASS gate-flat test=workload: census of kelpfish_lpm (1413) and 4 lpm_slice (740 each) as the netlists hold, BENCH PASS, no error line (67 s)

Among their other lines, the two ``bist`` runs printed these, with the slice
under BIST and its partner both built from the slice netlist::

    bist: slice 3 passed March C- in banks 0 to 3, BIST_RESULT 0x00000000
    bist: slice 1 passed March C- in banks 0 to 3, BIST_RESULT 0x00000000
    bist: slice 1 failed in injected bank 0 and passed in the other three, BIST_RESULT 0x00000010
    bist: slice 1 row 479 holds the final checkerboard in banks 0 to 3, 32 probe results correct
    bist: slice 0 passed March C- in banks 0 to 3, BIST_RESULT 0x00000000
    bist: slice 2 passed March C- in banks 0 to 3, BIST_RESULT 0x00000000
    bist: slice 2 failed in injected bank 0 and passed in the other three, BIST_RESULT 0x00000100
    bist: slice 2 row 479 holds the final checkerboard in banks 0 to 3, 32 probe results correct

Judgement
---------

The check judges each run by itself and does not trust the last line. A run
passes only if all of the following hold:

* The simulator exits with status 0 within 1,800 s.
* No line begins with ``ERROR`` or ``FATAL``, in the bench's form or the
  simulator's, and no line reports a failed assertion.
* At least one ``BENCH`` line is printed, and every one is ``BENCH PASS``.
* The census lines match the netlists as described above.

A run's log is capped at 20 MB. Past the cap the last 200 lines are kept,
and the judgement still reads every line. No run printed a warning, and the
largest log was 2 kB.

Bad inputs
----------

``make check-gate-flat-bad`` ran both bad cases in 33 s. In the first, the
slice netlist had the output of the buffer that drives ``res_result[0]`` cut
and the port tied low. In the second, the slice RTL stood under the routed
top, and its ``idle`` run ended in ``BENCH PASS``::

    tie: sg13g2_buf_1 output5577 pin X no longer drives res_result[0], which is tied to 0, in build/own-checks/bad.gate-flat.v
    check-own-bad: gate-flat failed as it should: FAIL gate-flat test=workload: 40 error lines, first: ERROR 78201000 traffic: tag 0x12d7 header 1475: res_data 0x0320a1ffd2, expected 0x0320a1ffd3 (slice masked), states 11; the bench printed BENCH FAIL: 69 errors (22 s)
    check-own-bad: gate-flat-census failed as it should: FAIL gate-flat test=idle: kelpfish_lpm_tb.dut.g_slice[0].u_slice is lpm_slice with 0 census cells, the netlist has lpm_slice with 740; [the same for slices 1 to 3] (8 s)

A run stopped by a 10 s time-out and a simulator command that does not exist
each failed the check. The judgement was also fed made-up lines: a failed
assertion, a ``FATAL`` line, a ``BENCH FAIL`` before ``BENCH PASS``, exit
status 1, a missing census line and a census of an instance outside the
netlist each failed, and a log past its cap kept its last lines in order.

Left out and not checked
------------------------

No run of the bench was left out. All twelve fit in under 8 minutes on four
threads.

* The runs have no timing, because the specify blocks are off and no delays
  are annotated. Timing at the gates is left to the flat timing check.
* The netlists carry none of the RTL's assertions, so only the bench's checks
  and the models' messages are in force. The SRAM select monitor of
  ``check-sram`` was not bound in these runs.
* Each run starts once, from X. The random two-state starts and the all-ones
  start of the sign-off command's gate-level runs were not repeated here.
* The census counts only tie and antenna cells. A later layout whose slice
  or top holds none of them makes the check fail, because the census could
  not then tell the netlist from the RTL.
* ``make check-own-bad`` as a whole and ``make signoff`` with the new entry
  were not run. The gate-flat cases of ``check-own-bad`` are the same make
  variable that ``check-gate-flat-bad`` runs.
* The log cap was exercised with made-up lines only, not in a run.

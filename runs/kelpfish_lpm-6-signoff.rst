Top run 6: sign-off groups on the routed top
============================================

The routed top of run 4 was judged by the sign-off command with the groups
slack, electrical, clocks, placement, routing, antenna and grid, written to a
folder of its own (build/signoff/kelpfish_lpm-backend) at 4 cores. The slices
are timed by their Liberty views, so slack leaves out the paths inside them.

The first run, on the top before the repairs of run 4, failed the limits on the
nets that ``test_mode`` decides and the buffers at the scan outputs::

    FAIL  electrical   17 of 28 items passed, 379 s
            fail slew/func/slow_1p08V_125C: 22 pins over; worst _15887_/A 4.161 ns (at most 2.507)
            fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst scan_mask_3/X 366.4 fF (at most 300)
            fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

With those nets repaired, the second run failed the reset paths of the capture
mode, as run 4 describes::

    PASS  electrical   28 of 28 items passed, 380 s
    FAIL  slack        61 of 63 items passed, 381 s
            fail recovery/capture/slow_1p08V_125C: -1.3124 ns (at least 0), rst_n to u_spine_pipe.slice_key_valid[2]$_DFF_PP0_/RESET_B
            fail setup/capture/slow_1p08V_125C: -0.090684 ns (at least 0), rst_n to g_slice[2].u_slice/rst_n

The third run, on the layout of run 4 with the synchronizers at the root and the
capture repair::

    PASS  placement    3 of 3 items passed, 12 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  electrical   28 of 28 items passed, 298 s
    PASS  slack        63 of 63 items passed, 299 s
            note: timed by the project's Liberty views as given, not flat: lpm_slice
    PASS  routing      6 of 6 items passed, 326 s
    PASS  clocks       18 of 18 items passed, 646 s
    SIGNOFF PARTIAL kelpfish_lpm (not signed off): 7 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run
   * - Setup slack func slow / fast (ns)
     - 0.996 / 2.819
     - not kept
     - 1.266 / 2.778
   * - Setup slack capture slow (ns)
     - 1.111
     - -1.312
     - 2.326
   * - Hold slack func fast / shift fast (ns)
     - 0.074 / 0.047
     - 0.102 (worst)
     - 0.096 / 0.094
   * - Hold slack func slow (ns)
     - 0.236
     - not kept
     - 0.338
   * - Clock latency / skew, top registers (ns)
     - 2.308 / 0.332
     - not kept
     - 2.338 / 0.348
   * - Clock slew at typical (ps)
     - 63.3
     - not kept
     - 63.6
   * - Port skew (ns)
     - 0.087
     - not kept
     - 0.143
   * - Router violations
     - 0
     - 0
     - 0
   * - Placed cells, cell area (um2)
     - 26,526, 518,233
     - not kept
     - 26,879, 521,636

Sign-off reads the functional setup slack at slow 0.23 ns below the flow's own
extraction (1.266 against 1.499 ns) and the fast hold 0.009 ns below it (0.096
against 0.105 ns). The second run's report was overwritten by the third, so
only its failing lines were kept.

The project's flat timing script, on the routed netlists and extractions of
both levels, passes in the func and capture modes. The worst setup path at slow
is the slice's own SRAM address path of its run 7::

    PASS setup func slow: worst slack 0.237 ns (limit 0.000), TNS 0.000 ns
    PASS hold func fast: worst slack 0.102 ns (limit 0.000), TNS 0.000 ns
    PASS setup capture slow: worst slack 2.735 ns (limit 0.000), TNS 0.000 ns
    PASS hold capture fast: worst slack 0.102 ns (limit 0.000), TNS 0.000 ns

Not checked
-----------

The other groups (function, logic, power, ir, DRC, LVS and the rest) were not
run, nor the flat timing of the shift mode. The first run started while the
layout was being rebuilt for a new RTL commit, so its figures are of a layout
that no longer exists.

Slice run 9: sign-off groups on the routed slice
================================================

The routed slice of run 7 was judged by the sign-off command with the groups
slack, electrical, clocks, placement, routing and antenna, written to a folder
of its own (build/signoff/lpm_slice-backend) at 4 cores. The design file
designs/lpm_slice.json was present.

The first run, on the routed slice before the setup margin of run 7, failed
the port buffer check::

    PASS  slack        63 of 63 items passed, 318 s
    FAIL  electrical   27 of 28 items passed, 318 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    PASS  clocks       15 of 15 items passed, 476 s

The scan outputs are constant under the functional case analysis, so the port
buffering of the placement stage passed over them, as it does over test_mode
and scan_en. They now get a buffer each by name. The second run, on the slice
of run 7 with the setup margin of 0.2 ns::

    PASS  placement    3 of 3 items passed, 11 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  routing      6 of 6 items passed, 210 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  electrical   28 of 28 items passed, 292 s
    PASS  slack        63 of 63 items passed, 292 s
    PASS  clocks       15 of 15 items passed, 428 s
    SIGNOFF PARTIAL lpm_slice (not signed off): 6 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func slow (ns)
     - 0.149
     - 0.025
   * - Setup slack, func fast (ns)
     - 2.624
     - 2.726
   * - Hold slack, func fast / shift fast (ns)
     - 0.059 / 0.059
     - 0.086 / 0.086
   * - Hold slack, func slow (ns)
     - 0.342
     - 0.316
   * - Clock latency / skew (ns)
     - 1.208 / 0.112
     - 1.186 / 0.149
   * - Clock slew at typical (ps)
     - 57.3
     - 55.1
   * - Port skew (ns)
     - 0.055
     - 0.120
   * - Router violations
     - 0
     - 0
   * - Placed cells, cell area (um2)
     - 28,181, 478,437
     - 28,207, 478,891

Sign-off reads the slow corner 0.21 ns worse in setup than the flow's own
extraction (0.025 against 0.237 ns), and the fast corner 0.016 ns worse in
hold. The margin of 0.2 ns that setup repair keeps is therefore just enough.
The worst path is the SRAM address path of run 7.

Not checked
-----------

The other groups (function, logic, the remaining timing and layout checks,
DRC and LVS) were not run. The flow was run again after the second sign-off
run with only comments and no-op lines changed, and gave the same global-route
database, so the routed slice was not judged again.

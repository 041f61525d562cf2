Slice run 8: CI gate on the routed slice
========================================

``make slice-gate`` runs the flow gate on the last stage that the slice flow
reached (place, cts, grt, route, final), which is the last one whose stamp is
not older than that of the stage before. Every make call renews the date of
the stamp of a stage that is up to date. The dates of the databases could not
serve, because a stage whose inputs did not change keeps its old database.
The gate reads the database at the slow and fast corners, with placement
estimates before the clock tree, global routes behind it and extracted wires
once routed, and fails on an unmatched constraint, an unconstrained endpoint, an
illegal macro or placement, an open supply pin, an unrouted net, a router
violation or negative slack, unless signoff/pending lists the key that it
prints.

The script as first written could not run. It read the SDC warnings from a log
that nothing wrote, called a count of unconstrained endpoints that the layout
tool lacks, and took the worst slack in seconds while printing it as
nanoseconds. It now catches the messages of read_sdc itself, counts the
endpoints that check_setup reports, reads the constraints behind the clock tree
with propagated clocks, and takes the slack in the library's time unit. On the
global-routed database the placement estimate read setup 0.5 ns worse than the
global routes (-0.230 ns against +0.328 ns), so a stage behind the tree is
routed globally again in the gate.

On the routed slice of run 7::

    slice-gate: final
    PASS flow_sdc_lpm_slice unmatched=0
    PASS flow_unconstrained_lpm_slice endpoints=0
    PASS flow_drc_lpm_slice violations=0
    PASS flow_setup_lpm_slice wns=0.237 ns tns=0.000 ns
    PASS flow_hold_lpm_slice whs=0.102 ns ths=0.000 ns
    FLOW GATE PASS lpm_slice

A scratch copy of the functional constraints with one more line, an output
delay on a port that does not exist, made it fail as it should (make exit
status 2)::

    set_output_delay -clock clk -max 4.0 [get_ports res_misspelled]

    sdc: [WARNING STA-0366] port 'res_misspelled' not found.
    FAIL flow_sdc_lpm_slice unmatched=1
    FLOW GATE FAIL lpm_slice: flow_sdc_lpm_slice

.. list-table::
   :header-rows: 1

   * - Constraints
     - Verdict
     - Exit status
   * - sdc/lpm_slice/func.sdc
     - FLOW GATE PASS
     - 0
   * - Scratch copy with the misspelled port
     - FLOW GATE FAIL (flow_sdc_lpm_slice)
     - 2

Not checked
-----------

Only the functional constraints were read. The listing in signoff/pending was
not tried, because that file does not exist yet. The other failure kinds were
not provoked.

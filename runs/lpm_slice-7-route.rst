Slice run 7: routed slice, GDS and views
========================================

This is the slice flow from synthesis to GDS at the outline of run 5 with the
clock tree of run 6: global route, detailed route on Metal1 to Metal5 with 8
threads, antenna check, fill with sg13g2_fill cells only, GDS merge by
KLayout, the abstract LEF and one Liberty view a corner. Figures are the flow's
own, on nominal extraction.

Setup margin
------------

The first routed slice met setup with 0.320 ns by the flow's extraction, but
sign-off, which times the slow corner with its wires about 11% above nominal,
read 0.149 ns. The worst path runs from a walk state register to A_ADDR of an
SRAM::

    Startpoint: engine[0].walk.state[1][0]$_DFFE_PN0P_
    Endpoint: memory[1].bank.sram.macro
                                         9.368   data arrival time
                                         0.064   slack (MET)

A later placement left only 0.064 ns by the flow, so setup repair now keeps
0.2 ns in hand at every stage.

Hold into the SRAM inputs lost up to 0.06 ns between the global-route estimate
and extraction (0.044 ns left at the fast corner against the 0.1 ns aimed at).
Timing is now repaired once more on the routed wires, which added 5 hold
buffers in the first run and 18 in the last, and brought the SRAM inputs back
above 0.1 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Setup margin 0
     - Setup margin 0.2 ns
   * - Setup WNS / TNS, slow (ns)
     - +0.064 / 0.000
     - +0.237 / 0.000
   * - Setup WNS, fast (ns)
     - +2.681
     - +2.698
   * - Hold WNS / TNS, fast (ns)
     - +0.105 / 0.000
     - +0.102 / 0.000
   * - Hold WNS, slow (ns)
     - +0.267
     - +0.264
   * - SRAM input hold, fast / slow (ns)
     - +0.105 / +0.267
     - +0.102 / +0.264
   * - Insertion / skew, slow (ns)
     - 1.302 / 0.152
     - 1.284 / 0.157
   * - Insertion / skew, fast (ns)
     - 0.577 / 0.074
     - 0.556 / 0.067
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Cell area (um2), utilization
     - 480,743, 62.0%
     - 478,891, 61.8%

The router finished with no violation, and the antenna check found none on the
routed wires::

    [INFO DRT-0199]   Number of violations = 0.
    final: 0 router violations, 0 antenna violations

Run times at 4 threads (8 for detailed routing), in seconds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 7
   * - Floorplan, power grid
     - 0, 0
   * - Placement
     - 24
   * - Clock tree
     - 16
   * - Global route
     - 8
   * - Detailed route
     - 22
   * - Fill, checks, extraction
     - 6
   * - GDS merge
     - 9
   * - Abstract LEF, Liberty slow, typical, fast
     - 0, 6, 5, 5
   * - Equivalence
     - 18

Views and GDS
-------------

The GDS takes the cells and the SRAM from the kit's layouts. Pins land on the
pin datatype (2) and are copied to the drawing datatype (0): 276 signal pins
on Metal4 and 39 supply pins on TopMetal1. The Liberty views are written in
three sessions with one corner each, from the functional constraints without
the set_driving_cell and set_case_analysis lines. Their clock-to-output of
res_valid at the smallest load is 1.85, 1.18 and 0.79 ns at the slow, typical
and fast corners.

The routed netlist (final.v, fill cells left out) was proved equal to the RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Not checked
-----------

KLayout's DRC and LVS were not run on the GDS. Power, IR drop and the clock
slew at the typical corner were not read by the flow. The equivalence proof
leaves registers unpaired and holds scan_en at 0, so the scan paths and the
scan outputs are not covered by it.

Top run 4: routed top, GDS and equivalence
==========================================

This is the top flow from synthesis to GDS against the routed slice (its run
7): clock tree (run 3), diodes at the slice edges, global route, detailed route
on Metal1 to Metal5, antenna check, fill with sg13g2_fill cells only, and the
GDS merge by KLayout with the kit's cell and SRAM layouts and the slice's own
GDS. Figures are the flow's own, on its nominal extraction, for the RTL of the
commit "Hold update, csr and collect to the model-check rules".

Slice edges
-----------

The slice abstract has no antenna values, so an sg13g2_antennanp is placed in
the spine beside every slice input pin and beside every top gate that a slice
output drives, before global routing (1,188 diodes). Antenna repair on the
global routes then added 3 more, and the routed top has none left::

    grt: 1188 diodes placed at the slice edges
    [INFO GRT-0012] Found 5 antenna violations.
    [INFO GRT-0015] Inserted 3 diodes.
    final: 0 router violations, 0 antenna violations

Global route
------------

Congestion markers are counted against the 30 um centre channel and the spine.
The channel, which holds no cells, carries the south pins' nets and the clock
and had none in any run. The few edges over the adjusted capacity all had free
tracks left::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    grt: 2 congestion markers, 0 of them in the centre channel, 2 in the rest of the spine

Test modes and port limits
--------------------------

The first routed top failed the sign-off checks of slew and load on the nets
that ``test_mode`` decides (the scan output masks and their 1 mm wires to the
south pins, 4.16 ns of slew at the slow corner), and had no buffer at the
twelve scan outputs. ``test_mode`` is held in every mode, so repair passed over
those nets. The placement stage now buffers the scan outputs by name and lifts
the case analysis on ``test_mode`` while it repairs limits.

That opened the reset bypass of the synchronizers to the repair, and the
capture mode, which bounds the reset pins at 8 ns, then failed: the bypass mux
of the core reset stood in the east strip, 1.5 mm from the pin and from most of
its loads, and the functional repair had left the ring domain's reset tree a
chain of sg13g2_buf_1 against its 40 ns clock::

    fail recovery/capture/slow_1p08V_125C: -1.3124 ns (at least 0), rst_n to u_spine_pipe.slice_key_valid[2]$_DFF_PP0_/RESET_B
    -0.436   ring_rst_n -> u_ring_node.status[109]$_DFFE_PP0P_ (flow, capture, slow)

The reset synchronizers are now fixed in the spine row above the clock gates,
which keeps their bypass gates at the root, and after the functional repair at
the clock tree stage the capture constraints are read for a second setup
repair that may only size up and buffer. A plain repair under the capture
constraints took 499 buffers out against the 40 ns test clock and left the
functional mode at -2.32 ns, so it is restricted.

.. list-table::
   :header-rows: 1

   * - Worst setup slack, slow, flow (ns)
     - func
     - capture
     - shift
   * - Scan outputs unbuffered, test_mode held in repair
     - +1.676
     - +1.11 (sign-off)
     - not read
   * - test_mode lifted in repair
     - +1.172
     - -1.312 (sign-off)
     - not read
   * - Synchronizers at the root
     - +1.489
     - -0.436
     - +16.874
   * - Capture repair, size and buffer only
     - +1.499
     - +2.735
     - +17.034

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Slow
     - Fast
   * - Setup WNS / TNS (ns)
     - +1.499 / 0.000
     - +2.806 / 0.000
   * - Hold WNS / TNS (ns)
     - +0.371 / 0.000
     - +0.105 / 0.000
   * - Flat estimate of insertion / skew (ns)
     - 2.436 / 0.273
     - 1.057 / 0.108

Router violations 0, antenna violations 0, TopMetal2 spacing check passed on
the GDS. The GDS holds one copy of each kit cell: the 53 copies that the slice
GDS brings under names such as ``sg13g2_inv_1$1`` are merged into the kit's.
Pins are on the pin datatype (2) and also on drawing (0).

The routed netlist (fill left out, slices as boxes) was proved equal to the
top RTL, with ``scan_en`` held at 0 and the scan outputs taken off both sides.
The pulse guard is off because the job has two clocks, so glitches and the
crossings between ``clk`` and ``ring_clk`` are not checked by it::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0; ... control_rule: off
    (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 4

Run times at 8 threads, on a shared machine, in seconds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis, floorplan, scan swap, power grid
     - 6, 1, 0, 1
   * - Placement, clock tree, global route
     - 11 to 40, 22 to 52, 10 to 45
   * - Detailed route, fill and extraction
     - 19 to 63, 4 to 11
   * - GDS merge, drop analysis
     - 11 to 51, 3
   * - Equivalence
     - 10 to 240

Not checked
-----------

KLayout's DRC and LVS, and the kit's antenna deck on the GDS (the stricter copy
that the sign-off notes describe), were not run. The flow gate fails on its
unconstrained endpoints: the layout tool's check_setup counts the 224 bits of
``hdr_data`` that no logic reads as endpoints, where OpenROAD's counts none.

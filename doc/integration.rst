Kelpfish-LPM integration notes
==============================

Kelpfish-LPM is delivered as one hard block, ``kelpfish_lpm``, of 3129.12 x
2233.98 um with four ``lpm_slice`` partitions and sixteen SRAMs inside. It takes
headers from the ingress parser on its west edge and returns results on its east
edge at the spine. The register ring, both clocks, both resets and the test pins
enter at the centre of the south edge, and the supply is fed at taps on the north
and south edges. Ports and registers are specified in the Kelpfish-LPM
interface, and the structure in the Kelpfish-LPM design plan.

The figures in these notes come from the layouts and check results of the
clean build of commit 2a125d6, which is release 2.6. The notes describe the
24-port block, and the section 8-port variant gives what differs in
``kelpfish_lpm8``. Every table
is printed by ``make integration-figures FIGURES_COMMIT=<commit>`` from a build
folder and names that build in its caption.

Outline and placement
---------------------

.. list-table:: Outline of the final layout, build of 2a125d6
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3129.12 x 2233.98 um
   * - ``g_slice[0].u_slice``
     - lower left corner at (183.84, 1217.16) um, R0
   * - ``g_slice[1].u_slice``
     - lower left corner at (1579.44, 1217.16) um, MY
   * - ``g_slice[2].u_slice``
     - lower left corner at (183.84, 34.02) um, MX
   * - ``g_slice[3].u_slice``
     - lower left corner at (1579.44, 34.02) um, R180

The slices sit two above and two below the horizontal spine, each with its SRAM
column at its outer edge (the Kelpfish-LPM design plan, Floorplan). Signals are
routed on Metal1 to Metal5 and the supply grid takes TopMetal1 and TopMetal2, so
the chip routes nothing over the block. The block is drawn R0. Mirrored about
the x axis (MX), its south pins lie on the north edge, and its supply taps stay
where they are because the two edges carry the same taps.

Pins
----

.. list-table:: Signal pins by side, positions in um (y on the west and east edges, x on the south and north edges), build of 2a125d6
   :header-rows: 1

   * - Side
     - Port
     - Pins
     - Layers
     - Positions (um)
   * - west
     - ``hdr_data``
     - 640
     - Metal3
     - 252.42 to 2131.08, pitch 2.94
   * - west
     - ``hdr_port``
     - 5
     - Metal3
     - 2134.02 to 2145.78, pitch 2.94
   * - west
     - ``hdr_tag``
     - 16
     - Metal3
     - 2148.72 to 2192.82, pitch 2.94
   * - west
     - ``hdr_ready``
     - 1
     - Metal3
     - 2195.76
   * - west
     - ``hdr_valid``
     - 1
     - Metal3
     - 2198.70
   * - east
     - ``res_data``
     - 40
     - Metal3
     - 1024.38 to 1155.42, pitch 3.36
   * - east
     - ``res_tag``
     - 16
     - Metal3
     - 1158.78 to 1209.18, pitch 3.36
   * - east
     - ``res_ready``
     - 1
     - Metal3
     - 1212.54
   * - east
     - ``res_valid``
     - 1
     - Metal3
     - 1215.90
   * - south
     - ``scan_out``
     - 12
     - Metal2, Metal4
     - 1557.12 to 1572.48, pitch 0.48
   * - south
     - ``scan_in``
     - 12
     - Metal2, Metal4
     - 1558.56 to 1571.04, pitch 0.48
   * - south
     - ``ring_out_data``
     - 16
     - Metal2, Metal4
     - 1560.00 to 1569.60, pitch 0.48
   * - south
     - ``ring_in_data``
     - 16
     - Metal2, Metal4
     - 1561.92 to 1567.20, pitch 0.48
   * - south
     - ``ring_in_sof``
     - 1
     - Metal4
     - 1563.84
   * - south
     - ``ring_in_valid``
     - 1
     - Metal2
     - 1563.84
   * - south
     - ``ring_clk``
     - 1
     - Metal2
     - 1564.32
   * - south
     - ``ring_rst_n``
     - 1
     - Metal4
     - 1564.32
   * - south
     - ``clk``
     - 1
     - Metal2
     - 1564.80
   * - south
     - ``rst_n``
     - 1
     - Metal4
     - 1564.80
   * - south
     - ``scan_en``
     - 1
     - Metal4
     - 1565.28
   * - south
     - ``test_mode``
     - 1
     - Metal2
     - 1565.28
   * - south
     - ``ring_out_sof``
     - 1
     - Metal4
     - 1567.68
   * - south
     - ``ring_out_valid``
     - 1
     - Metal2
     - 1567.68

The header pins take most of the west edge at a pitch of 2.94 um on Metal3. The
result pins lie on the east edge between the north and south slices, where the
spine meets it. The 66 south pins are packed into 15.36 um at the mouth of the
30 um centre channel, a Metal2 pin and a Metal4 pin at each position, with
``clk`` 0.24 um east of the die centre. The north edge holds supply taps only.

Port budgets
~~~~~~~~~~~~

The constraints drive every input with a ``sg13g2_buf_4`` and load every output
with 20 fF. Each clock pin drives a ``sg13g2_buf_16`` about 40 um inside the
die at the south end of the centre channel, which drives the millimetre of wire
up to the root buffer at the spine. On that drive the clock pins read about
0.06 ns at slow and the root buffers' inputs about 0.1 ns, within the block's
clock-path limit of 0.2 ns. A port delay counts from the clock edge as it arrives at the block's
registers, not at the clock pin. In the sign-off of the top the constraints take
the register nearest the mean clock arrival of the top's own registers as that
reference, and the last table of this section gives its arrival. The chip tree
must balance the registers on the other side of each link against it.

In mission mode (``func``) the header inputs and ``res_ready`` must arrive
within 3.2 ns of the reference edge, and ``hdr_ready`` and the result outputs
leave the receiver 4.0 ns. The ring pins have 18 ns outside the block in each
direction, on ``ring_clk``. Every link has a hold budget of 0 ns, so an input
may change at the reference edge. Both resets must reach every register within
8.0 ns of their pins and have no hold check, because they assert
asynchronously. In the test modes ``clk`` runs at 40 ns and also times the ring
pins. The scan ports have 10.0 ns outside the block in the test-mode
constraints, while the sign-off configuration states 3.2 ns for ``scan_in`` and
4.0 ns for ``scan_out``. With over 26 ns of setup slack they meet either budget.

The slack is the lowest that the sign-off timing of the top lists for a path
from an input port or at an output port, over the slow and fast corners. Of
``hdr_data``, 224 bits are read by no key kind and have no path (the
Kelpfish-LPM interface, Key kinds and extraction). The layout gives every input
port at least 0.13 ns of hold at the fast corner in every mode, measured on the
sign-off extraction of the top. The project's flat timing check, whose reference
register may lie in a slice, holds every input to at least 0.075 ns and finds
0.084 ns (``func``, at ``hdr_port[2]``) and 0.078 ns (``shift``, ``capture``,
at ``ring_in_sof``) (run record Release 2.6).

.. list-table:: Port budgets and worst slack in mode func, from the sign-off timing of the top, build of 2a125d6
   :header-rows: 1

   * - Port
     - Direction
     - Outside the block
     - Setup slack (ns)
     - Hold slack (ns)
     - Ports with a path
   * - ``hdr_data``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 2.629 (slow)
     - 0.144 (fast)
     - 416 of 640
   * - ``hdr_port``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 2.860 (slow)
     - 0.132 (fast)
     - 5 of 5
   * - ``hdr_tag``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 2.526 (slow)
     - 0.142 (fast)
     - 16 of 16
   * - ``hdr_valid``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 1.728 (slow)
     - 0.211 (fast)
     - 1 of 1
   * - ``res_ready``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 1.376 (slow)
     - 0.262 (fast)
     - 1 of 1
   * - ``ring_in_data``
     - input
     - input delay 0.0 to 18.0 ns on ring_clk
     - 20.241 (slow)
     - 0.218 (fast)
     - 16 of 16
   * - ``ring_in_sof``
     - input
     - input delay 0.0 to 18.0 ns on ring_clk
     - 20.601 (slow)
     - 0.214 (fast)
     - 1 of 1
   * - ``ring_in_valid``
     - input
     - input delay 0.0 to 18.0 ns on ring_clk
     - 20.334 (slow)
     - 0.302 (fast)
     - 1 of 1
   * - ``ring_rst_n``
     - input
     - at most 8.0 ns to any register
     - 6.651 (slow)
     - no hold check
     - 1 of 1
   * - ``rst_n``
     - input
     - at most 8.0 ns to any register
     - 6.604 (slow)
     - no hold check
     - 1 of 1
   * - ``scan_en``
     - input
     - held at 0
     -
     -
     -
   * - ``scan_in``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 1.896 (slow)
     - 0.251 (fast)
     - 12 of 12
   * - ``test_mode``
     - input
     - held at 0
     -
     -
     -
   * - ``hdr_ready``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 2.570 (slow)
     - 0.336 (fast)
     - 1 of 1
   * - ``res_data``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 2.558 (slow)
     - 0.255 (fast)
     - 40 of 40
   * - ``res_tag``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 2.678 (slow)
     - 0.258 (fast)
     - 16 of 16
   * - ``res_valid``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 2.697 (slow)
     - 0.331 (fast)
     - 1 of 1
   * - ``ring_out_data``
     - output
     - output delay 0.0 to 18.0 ns on ring_clk
     - 19.784 (slow)
     - 0.287 (fast)
     - 16 of 16
   * - ``ring_out_sof``
     - output
     - output delay 0.0 to 18.0 ns on ring_clk
     - 20.277 (slow)
     - 0.390 (fast)
     - 1 of 1
   * - ``ring_out_valid``
     - output
     - output delay 0.0 to 18.0 ns on ring_clk
     - 20.529 (slow)
     - 0.323 (fast)
     - 1 of 1
   * - ``scan_out``
     - output
     - constant in this mode
     -
     -
     -

.. list-table:: Port budgets and worst slack in mode shift, from the sign-off timing of the top, build of 2a125d6
   :header-rows: 1

   * - Port
     - Direction
     - Outside the block
     - Setup slack (ns)
     - Hold slack (ns)
     - Ports with a path
   * - ``hdr_data``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.617 (slow)
     - 0.146 (fast)
     - 416 of 640
   * - ``hdr_port``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.847 (slow)
     - 0.134 (fast)
     - 5 of 5
   * - ``hdr_tag``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.513 (slow)
     - 0.144 (fast)
     - 16 of 16
   * - ``hdr_valid``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 33.716 (slow)
     - 0.213 (fast)
     - 1 of 1
   * - ``res_ready``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 33.364 (slow)
     - 0.264 (fast)
     - 1 of 1
   * - ``ring_clk``
     - input
     - no constraint in this mode
     -
     -
     -
   * - ``ring_in_data``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 20.171 (slow)
     - 0.130 (fast)
     - 16 of 16
   * - ``ring_in_sof``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 20.531 (slow)
     - 0.126 (fast)
     - 1 of 1
   * - ``ring_in_valid``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 20.264 (slow)
     - 0.214 (fast)
     - 1 of 1
   * - ``ring_rst_n``
     - input
     - held at 1
     -
     -
     -
   * - ``rst_n``
     - input
     - held at 1
     -
     -
     -
   * - ``scan_en``
     - input
     - held at 1
     -
     -
     -
   * - ``scan_in``
     - input
     - input delay 0.0 to 10.0 ns on clk
     - 27.084 (slow)
     - 0.253 (fast)
     - 12 of 12
   * - ``test_mode``
     - input
     - held at 1
     -
     -
     -
   * - ``hdr_ready``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.582 (slow)
     - 0.334 (fast)
     - 1 of 1
   * - ``res_data``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.570 (slow)
     - 0.253 (fast)
     - 40 of 40
   * - ``res_tag``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.690 (slow)
     - 0.256 (fast)
     - 16 of 16
   * - ``res_valid``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.709 (slow)
     - 0.329 (fast)
     - 1 of 1
   * - ``ring_out_data``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 19.674 (slow)
     - 0.302 (fast)
     - 16 of 16
   * - ``ring_out_sof``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 20.167 (slow)
     - 0.405 (fast)
     - 1 of 1
   * - ``ring_out_valid``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 20.420 (slow)
     - 0.339 (fast)
     - 1 of 1
   * - ``scan_out``
     - output
     - output delay 0.0 to 10.0 ns on clk
     - 27.016 (slow)
     - 0.403 (fast)
     - 12 of 12

.. list-table:: Port budgets and worst slack in mode capture, from the sign-off timing of the top, build of 2a125d6
   :header-rows: 1

   * - Port
     - Direction
     - Outside the block
     - Setup slack (ns)
     - Hold slack (ns)
     - Ports with a path
   * - ``hdr_data``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.617 (slow)
     - 0.146 (fast)
     - 416 of 640
   * - ``hdr_port``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.847 (slow)
     - 0.134 (fast)
     - 5 of 5
   * - ``hdr_tag``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.513 (slow)
     - 0.144 (fast)
     - 16 of 16
   * - ``hdr_valid``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 33.716 (slow)
     - 0.213 (fast)
     - 1 of 1
   * - ``res_ready``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 33.364 (slow)
     - 0.264 (fast)
     - 1 of 1
   * - ``ring_clk``
     - input
     - no constraint in this mode
     -
     -
     -
   * - ``ring_in_data``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 20.171 (slow)
     - 0.130 (fast)
     - 16 of 16
   * - ``ring_in_sof``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 20.531 (slow)
     - 0.126 (fast)
     - 1 of 1
   * - ``ring_in_valid``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 20.264 (slow)
     - 0.214 (fast)
     - 1 of 1
   * - ``ring_rst_n``
     - input
     - at most 8.0 ns to any register
     - 3.142 (slow)
     - no hold check
     - 1 of 1
   * - ``rst_n``
     - input
     - at most 8.0 ns to any register
     - 2.912 (slow)
     - no hold check
     - 1 of 1
   * - ``scan_en``
     - input
     - held at 0
     -
     -
     -
   * - ``scan_in``
     - input
     - input delay 0.0 to 10.0 ns on clk
     - 27.084 (slow)
     - 0.253 (fast)
     - 12 of 12
   * - ``test_mode``
     - input
     - held at 1
     -
     -
     -
   * - ``hdr_ready``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.583 (slow)
     - 0.334 (fast)
     - 1 of 1
   * - ``res_data``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.570 (slow)
     - 0.253 (fast)
     - 40 of 40
   * - ``res_tag``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.691 (slow)
     - 0.256 (fast)
     - 16 of 16
   * - ``res_valid``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.709 (slow)
     - 0.329 (fast)
     - 1 of 1
   * - ``ring_out_data``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 19.674 (slow)
     - 0.303 (fast)
     - 16 of 16
   * - ``ring_out_sof``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 20.167 (slow)
     - 0.405 (fast)
     - 1 of 1
   * - ``ring_out_valid``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 20.420 (slow)
     - 0.339 (fast)
     - 1 of 1
   * - ``scan_out``
     - output
     - output delay 0.0 to 10.0 ns on clk
     - 27.016 (slow)
     - 0.403 (fast)
     - 12 of 12

.. list-table:: Clock arrival that the port delays count from (register nearest the mean arrival), build of 2a125d6
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Register
     - Arrival (ns)
   * - func
     - slow
     - clk
     - ``u_spine_pipe.res_word[194]$_DFFE_PP_/CLK``
     - 3.254
   * - func
     - slow
     - ring_clk
     - ``u_clock_reset.u_crossing_ring_reset.second$_DFF_PN0_/CLK``
     - 1.575
   * - func
     - fast
     - clk
     - ``u_hdr_in.u_skid.skid_data[496]$_DFFE_PP_/CLK``
     - 1.343
   * - func
     - fast
     - ring_clk
     - ``u_ring_node.frame_value[25]$_DFFE_PP_/CLK``
     - 0.634
   * - shift
     - slow
     - clk
     - ``u_spine_pipe.perr_ptr[15]$_DFFE_PP_/CLK``
     - 3.266
   * - shift
     - fast
     - clk
     - ``u_key_extract.stage1_address[11]$_DFFE_PP_/CLK``
     - 1.345
   * - capture
     - slow
     - clk
     - ``u_spine_pipe.perr_ptr[15]$_DFFE_PP_/CLK``
     - 3.266
   * - capture
     - fast
     - clk
     - ``u_key_extract.stage1_address[71]$_DFFE_PP_/CLK``
     - 1.345

Clocks
------

``clk`` (125 MHz in mission mode) enters at the centre of the south edge. Its
trunk runs up the centre channel to the root at the spine centre, where the
slice and group clock gates stand (the Kelpfish-LPM design plan, Clock tree).
``ring_clk`` (25 MHz) enters beside it and is asynchronous to ``clk``. The block
gates its own clocks and needs no gating from the chip.

The insertion delay from the ``clk`` pin must be at most 5.1 ns and the skew at
most 0.7 ns, counted flat over both levels at every flip-flop and at both clock
pins of every SRAM (``A_CLK`` and ``A_BIST_CLK``). The project's flat clock
check measures them in every mode at the slow and fast corners. Lockup latches
are not counted as sinks.

.. list-table:: Insertion delay of clk from its pin, earliest early arrival to latest late arrival, and skew of the late arrivals over every sink, build of 2a125d6
   :header-rows: 1

   * - Mode
     - Corner
     - Flip-flops (ns)
     - SRAM clock pins (ns)
     - Skew (ns)
     - Sinks
   * - func
     - slow
     - 2.823 to 3.720
     - 2.851 to 3.212
     - 0.601
     - 21859
   * - func
     - fast
     - 1.139 to 1.535
     - 1.128 to 1.277
     - 0.288
     - 21859
   * - shift
     - slow
     - 2.823 to 3.720
     - 2.851 to 3.212
     - 0.601
     - 22416
   * - shift
     - fast
     - 1.139 to 1.535
     - 1.128 to 1.277
     - 0.288
     - 22416
   * - capture
     - slow
     - 2.823 to 3.720
     - 2.851 to 3.212
     - 0.601
     - 22416
   * - capture
     - fast
     - 1.139 to 1.535
     - 1.128 to 1.277
     - 0.288
     - 22416

In the test modes the ring domain runs on ``clk`` through the ring clock mux,
and the check counts its 557 flip-flops as sinks of ``clk``. The table above
leaves them out of the flip-flop column, and the table below gives them apart.
The
ring ports count their budgets from the ``ring_clk`` arrival at the reference
register of the port budget section.

.. list-table:: Insertion delay of the ring domain, earliest early arrival to latest late arrival, build of 2a125d6
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Flip-flops
     - Arrivals (ns)
   * - func
     - slow
     - ``ring_clk``
     - 557
     - 1.367 to 1.692
   * - func
     - fast
     - ``ring_clk``
     - 557
     - 0.555 to 0.690
   * - shift
     - slow
     - ``clk`` through the ring clock mux
     - 557
     - 3.074 to 3.577
   * - shift
     - fast
     - ``clk`` through the ring clock mux
     - 557
     - 1.247 to 1.455
   * - capture
     - slow
     - ``clk`` through the ring clock mux
     - 557
     - 3.074 to 3.577
   * - capture
     - fast
     - ``clk`` through the ring clock mux
     - 557
     - 1.247 to 1.455

Supply
------

``VDD`` and ``VSS`` are fed at five taps per rail on each of the north and south
edges, twenty taps in all. Each tap is an 8 x 8 um TopMetal2 pin on an 8 um
TopMetal2 bus along the edge, with the ``VDD`` bus outermost and the ``VSS`` bus
5 um inside it. The buses feed TopMetal2 straps that run north to south over the
whole die above the TopMetal1 straps of the top and the slices. The chip grid
must connect to every tap and keep the kit's 5 um spacing (TM2.bR) between
TopMetal2 lines wider than 5 um that run side by side for more than 50 um.

.. list-table:: Supply taps, build of 2a125d6
   :header-rows: 1

   * - Rail
     - Edge
     - Layer
     - Taps
     - Centres, x (um)
     - Width (um)
     - Extent, y (um)
   * - VDD
     - south
     - TopMetal2
     - 5
     - 312.91, 938.74, 1564.56, 2190.38, 2816.21
     - 8.00
     - 0.00 to 8.00
   * - VDD
     - north
     - TopMetal2
     - 5
     - 312.91, 938.74, 1564.56, 2190.38, 2816.21
     - 8.00
     - 2225.98 to 2233.98
   * - VSS
     - south
     - TopMetal2
     - 5
     - 312.91, 938.74, 1564.56, 2190.38, 2816.21
     - 8.00
     - 13.00 to 21.00
   * - VSS
     - north
     - TopMetal2
     - 5
     - 312.91, 938.74, 1564.56, 2190.38, 2816.21
     - 8.00
     - 2212.98 to 2220.98

The current comes from the power of the ``workload`` run at the typical corner,
with the standard cells and the SRAMs of every slice copy.

.. list-table:: Load of the drop analysis at full load, typical corner, build of 2a125d6
   :header-rows: 1

   * - Part
     - Power (mW)
     - Of which SRAMs (mW)
   * - own cells of the top
     - 14.89
     -
   * - ``g_slice[0].u_slice``
     - 20.78
     - 7.88
   * - ``g_slice[1].u_slice``
     - 12.84
     - 3.43
   * - ``g_slice[2].u_slice``
     - 1.27
     - 0.02
   * - ``g_slice[3].u_slice``
     - 0.32
     - 0.01
   * - Block
     - 50.10
     - 11.34

.. list-table:: Supply current of each rail at 1.20 V, build of 2a125d6
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
   * - Full load
     - 50.10
     - 41.8
   * - 1.25 times full load
     - 62.63
     - 52.2

The static drop is measured from the taps at the typical corner with the
activity of the ``workload`` run. The top's analysis joins the supply pins of
each slice at one node and gives the drop at those pins. The slice's analysis
gives the drop inside each copy from its TopMetal1 supply pins. The flat figure
adds both for each copy, which bounds the drop from above. Each level may lose
0.8% at full load and the block 2% flat at 1.25 times full load (the
Kelpfish-LPM design plan, Power grid and IR drop).

.. list-table:: Static drop from the taps in mV, typical corner (limits 0.8% a level at full load, 2% flat at 1.25 times), build of 2a125d6
   :header-rows: 1

   * - Rail
     - Slice, busiest copy, full load
     - Top, full load
     - Flat, worst copy, full load
     - Flat, worst copy, 1.25 times
   * - VDD
     - 5.03 (0.420%) in ``g_slice[0].u_slice``
     - 3.30 (0.275%)
     - 8.33 (0.695%) in ``g_slice[0].u_slice``
     - 10.42 (0.868%)
   * - VSS
     - 2.10 (0.175%) in ``g_slice[0].u_slice``
     - 3.80 (0.317%)
     - 5.90 (0.492%) in ``g_slice[0].u_slice``
     - 7.38 (0.615%)

The maps show the top's drop at full load, with each slice filled with the drop
at its supply pins. The drop check wrote them on the build of 2a125d6.

.. figure:: ../runs/kelpfish_lpm-ir-VDD.png
   :width: 480

   ``VDD`` drop at full load, build of 2a125d6

.. figure:: ../runs/kelpfish_lpm-ir-VSS.png
   :width: 480

   ``VSS`` drop at full load, build of 2a125d6

Power
-----

Standard-cell power is weighed at the typical corner on the final netlists and
parasitics of both levels, with the activity of three testbench runs:

* ``workload``, the line-rate mix at 65.5 Mpps offered with table updates and
  commits, which is full load
* ``quarter``, the same mix at a quarter of that rate with random arrivals
* ``idle``, with a table loaded, no headers and status polls

The ratios compare standard cells alone. SRAM power is listed beside them and is
part of the load of the drop analysis. No SRAM is selected in an idle cycle,
which the power check confirms on the ``idle`` run. Glitch power and corners
other than typical are not weighed.

.. list-table:: Power at the typical corner from the final netlists and their parasitics, build of 2a125d6
   :header-rows: 1

   * - Run
     - Load
     - Standard cells (mW)
     - Against full load
     - Limit
     - SRAMs (mW)
   * - ``workload``
     - full
     - 38.74
     -
     -
     - 11.35
   * - ``quarter``
     - quarter
     - 13.92
     - 35.9%
     - at most 40%
     - 1.67
   * - ``idle``
     - idle
     - 2.24
     - 5.8%
     - at most 15%
     - 0.02

.. list-table:: Standard-cell power by block (mW), typical corner, build of 2a125d6
   :header-rows: 1

   * - Run
     - top
     - slice 0
     - slice 1
     - slice 2
     - slice 3
     - All
   * - ``workload``
     - 14.66
     - 13.03
     - 9.50
     - 1.26
     - 0.30
     - 38.74
   * - ``quarter``
     - 6.44
     - 7.43
     - 0.03
     - 0.01
     - 0.01
     - 13.92
   * - ``idle``
     - 2.18
     - 0.02
     - 0.02
     - 0.02
     - 0.02
     - 2.24

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both assert
asynchronously, are released through synchronizers and must be held low for at
least 200 ns (five ring cycles, 25 core cycles). They may be asserted together
and in any order. In mission mode both clocks must run while either reset is
low, because each side of the crossing FIFO empties itself at the other
domain's reset in step with its own clock, and the synchronizers need their
clocks for a release to take effect. The full lists of what each reset clears are in
the Kelpfish-LPM interface (Resets).

A reset of one domain alone leaves the other working. ``rst_n`` alone clears the
whole core domain, including the version, the table-valid bits, the root bases
and the commit numbers, and keeps the SRAM contents. Headers taken before the
reset produce no result, and the ring side keeps forwarding frames and sets its
core-reset bit. ``ring_rst_n`` alone clears the ring station, the register file
of the ring side and the crossing FIFO, so writes answered done that had not
left the FIFO are lost. The core keeps its tables and goes on with lookups.
Either reset unloads the commit count, which the ring side loads again from the
first status snapshot that the core takes after the reset.

At power-up both resets are held low together for at least 200 ns and released
in any order. After the release:

1. ``hdr_ready`` and ``res_valid`` stay low until 8 core cycles after the
   synchronized release of ``rst_n``.
2. Software reads ``RING_STATUS``, which shows the core-reset bit (bit 0), the
   retry lock (bit 1) and the ring-reset bit (bit 3). It writes 3 to
   ``RING_CTRL`` to clear both reset bits. Until then every write other than
   ``RING_CTRL`` is answered error.
3. Software waits until ``RING_STATUS`` bit 2 shows the commit count loaded,
   and then loads the first table. Its first write is ``TADDR``, which also
   clears the retry lock.

After a core reset the table-valid bits are clear, so every lookup misses until
a table has been loaded and committed.

Software keeps the rules of the Kelpfish-LPM interface (Ring) for every update.
In short:

* No ``TADDR`` is sent while a ``TDATA`` or ``COMMIT`` frame is unanswered.
* After a retry, or a frame that came back unanswered, the burst restarts with a
  ``TADDR`` at the word that failed.
* After an error answer, software waits for every answer, reads
  ``RING_STATUS``, clears the reset bits that it saw set and waits until the
  commit count is loaded. After a core reset it writes a full table. After a
  ring reset alone it repeats the whole update if the commit count equals the
  number of the last drained commit, and polls for the commit if the count is
  one more.
* At most one commit is outstanding, and no write of the next update is posted
  before that commit has drained.

Loading a table
---------------

After a core reset version 0 is current and neither version has a valid table,
so the first table goes into version 1. In general the next table is written
into the version that ``COMMIT_STATUS`` bit 17 does not show as current.

1. Write ``TADDR`` with the first word pointer.
2. Write ``TDATA`` twice for each word, bits 63:32 first. The pointer advances
   after the second write.
3. Write the root bases of the inactive version (``ROOT_BASE0`` or
   ``ROOT_BASE1``).
4. Write ``COMMIT`` with the table-valid flags of the new version.
5. Read the commit's number from ``RING_STATUS`` bits 15:8.
6. Poll ``COMMIT_STATUS`` until bit 16 is set and bits 15:8 equal that number.
   Only then may words that only the retired version reaches be rewritten.

A write answered retry was not performed. After a retry on ``TADDR``, ``TDATA``
or ``COMMIT``, both ``TDATA`` and ``COMMIT`` are answered retry until a
``TADDR`` write is posted, so software restarts the burst at the address it
writes. A ``COMMIT`` answered retry is sent again after such a ``TADDR`` write.
Tables must be built to the builder rules of the Kelpfish-LPM interface (Table
builder rules) for the specified rates to hold.

BIST
----

BIST runs on one slice at a time while the other three carry the traffic. It is
started between updates, after a commit and before the first write of the next
update. A table write broadcast between the last commit and the BIST start
counts as missed, and the first full reload would then leave the slice stale.

1. Clear the slice's bit in ``SLICE_CTRL``.
2. Poll ``SLICE_STATUS`` until the slice shows out of service and empty (bit
   ``4s`` clear, bit ``4s+3`` set).
3. Write ``BIST_CTRL`` with the slice number in bits 1:0 and the start bit
   (bit 4). Bank bits set in bits 11:8 invert the expected data of those banks,
   which shows that a failure is reported.
4. Check that ``SLICE_STATUS`` bit 17 (start rejected) is clear, then poll bit
   16 until BIST is done, 10,240 core cycles (about 82 us) later.
5. Read the slice's four fail bits in ``BIST_RESULT`` (bit ``4s+b`` for bank
   ``b``).
6. Write the complete next table and commit it with the full-reload flag
   (``COMMIT`` bit 2). The slice is stale until such a commit, and only writes
   made after its BIST ended count toward it.
7. Set the slice's bit in ``SLICE_CTRL`` again.

The other version's words in that slice still hold BIST patterns after step 6,
so the table after that must also be written in full before it is committed.

Test
----

``test_mode`` is held at 1 in the test modes and at 0 in mission mode, and
``scan_out`` reads 0 while it is low. With ``test_mode`` high the ring domain is
clocked by ``clk`` through the ring clock mux, ``ring_clk`` is unused, and the
reset synchronizers pass the reset pins straight through. ``scan_en`` at 1
selects shift and opens every clock gate, and the twelve chains shift one bit per
``clk`` cycle at 25 MHz. ``rst_n`` and ``ring_rst_n`` must be held high while
``scan_en`` is high, because a reset would clear the chains through the bypassed
synchronizers. In capture (``scan_en`` at 0) every clock gate follows its
enable. The tester may pulse either reset between shifts with the clock stopped,
and the resets then reach every register within 8.0 ns.

Bits ``2s+1:2s`` of ``scan_in`` and ``scan_out`` serve slice ``s`` and bits 11:8
the top (the Kelpfish-LPM interface, Top ports). A chain shifts as many cycles as
it has flip-flops. A chain takes one clock-gate branch at a time. The one
lockup latch of the block stands in the top's chain 3, where it crosses from
the ``clk`` tree to the ring domain's tree behind the clock mux. It is open
while ``clk`` is low and adds no shift cycle. Between branches of one tree the
shift relies on the hold repair of the layout. The order of each chain is
listed with the layout of its level (``build/<level>/chains.txt``). The
project's scan check shifted every bit of every chain through the final
netlists of the build of 2a125d6 with none wrong, and the capture check loaded
256 random states a level through the chains, captured once with random
inputs, and found every unloaded bit equal to the synthesized netlist clocked
from the same state (run record Release 2.6).

.. list-table:: Scan chains, 12 chains and 1 lockup latches in all, build of 2a125d6
   :header-rows: 1

   * - Pins
     - Chain
     - Length (flip-flops)
     - Lockup latches
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``g_slice[0].u_slice`` chain 0
     - 2094
     - 0
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``g_slice[0].u_slice`` chain 1
     - 2095
     - 0
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``g_slice[1].u_slice`` chain 0
     - 2094
     - 0
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``g_slice[1].u_slice`` chain 1
     - 2095
     - 0
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``g_slice[2].u_slice`` chain 0
     - 2094
     - 0
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``g_slice[2].u_slice`` chain 1
     - 2095
     - 0
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``g_slice[3].u_slice`` chain 0
     - 2094
     - 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``g_slice[3].u_slice`` chain 1
     - 2095
     - 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - top chain 0
     - 1329
     - 0
   * - ``scan_in[9]``, ``scan_out[9]``
     - top chain 1
     - 1329
     - 0
   * - ``scan_in[10]``, ``scan_out[10]``
     - top chain 2
     - 1329
     - 0
   * - ``scan_in[11]``, ``scan_out[11]``
     - top chain 3
     - 1329
     - 1

Memory BIST is started over the ring, as described under BIST, and needs no
test pin.

Spare cells and decaps
----------------------

Every level carries spare cells for metal-only changes and decap cells. The
spares are counted apart from the logic (the Kelpfish-LPM design plan, Spare
cells and decoupling).

The spares stand in clusters. In a slice they lie on a 150 um grid over the
logic region, beside the SRAM column, and three more clusters lie along each
SRAM pin channel, at its mouth, its middle and its far end. In the top they
lie on a 300 um grid over the spine and the end strips, and one cluster stands
at the ring station. A spare is named ``spare_<cluster>_<cell>_<n>``, where the
cluster is ``tCC_RR`` on the grid, ``cN_mouth``, ``cN_middle`` or ``cN_end`` in
pin channel ``N``, or ``ring``. In a slice netlist the names sit below the slice
instance, as ``g_slice[0].u_slice/spare_t05_00_nand2_1_0``.

Every spare input is held by a tie cell of its cluster
(``spare_<cluster>_tielo_<n>`` or ``spare_<cluster>_tiehi_<n>``, at most eight
loads each), and every output is open. Spare flip-flops have D, SCD and SCE
tied low and RESET_B tied high. Their clock pins are on the slice clock at the
``clk`` port in a slice's logic clusters, on the clock branch of the nearest
bank read register in its channel clusters, on the spine tree at ``clk`` in the
top, and on the output of the ring clock mux in the ring cluster. No spare is
in a scan chain. Combinational spares, tie cells and tie nets are dont_touch, so
a change that uses them must lift that on the cells and nets that it touches.

.. list-table:: Spare cells by kind, build of 2a125d6
   :header-rows: 1

   * - Cell
     - ``lpm_slice`` (each copy)
     - ``kelpfish_lpm``
   * - ``sg13g2_a21oi_1``
     - 34
     - 18
   * - ``sg13g2_buf_1``
     - 34
     - 18
   * - ``sg13g2_buf_4``
     - 34
     - 18
   * - ``sg13g2_dlygate4sd3_1``
     - 38
     - 19
   * - ``sg13g2_inv_1``
     - 68
     - 37
   * - ``sg13g2_mux2_1``
     - 34
     - 19
   * - ``sg13g2_nand2_1``
     - 68
     - 37
   * - ``sg13g2_nor2_1``
     - 68
     - 37
   * - ``sg13g2_sdfrbp_1``
     - 68
     - 40
   * - ``sg13g2_xor2_1``
     - 34
     - 18
   * - All spares
     - 480
     - 261
   * - Tie cells (tiehi, tielo)
     - 170 (34, 136)
     - 94 (19, 75)

.. list-table:: Spare clusters and their centres in the level's own coordinates, build of 2a125d6
   :header-rows: 1

   * - Level
     - Cluster
     - Centre
   * - ``lpm_slice``
     - 28 on the grid
     - x 818 to 1300 um, y 73 to 914 um
   * - ``lpm_slice``
     - ``c0_end``
     - (21, 284) um
   * - ``lpm_slice``
     - ``c0_middle``
     - (398, 284) um
   * - ``lpm_slice``
     - ``c0_mouth``
     - (775, 283) um
   * - ``lpm_slice``
     - ``c1_end``
     - (21, 748) um
   * - ``lpm_slice``
     - ``c1_middle``
     - (398, 749) um
   * - ``lpm_slice``
     - ``c1_mouth``
     - (773, 748) um
   * - ``kelpfish_lpm``
     - 18 on the grid
     - x 107 to 3001 um, y 504 to 1743 um
   * - ``kelpfish_lpm``
     - ``ring``
     - (1047, 1080) um

.. list-table:: Decap cells, build of 2a125d6
   :header-rows: 1

   * - Level
     - Cells
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Capacitance (pF)
     - Target (pF)
   * - ``lpm_slice``
     - 9412
     - 7473
     - 1939
     - 300.0
     - 300
   * - ``kelpfish_lpm``
     - 9883
     - 8698
     - 1185
     - 330.0
     - 330


The decaps are placed before detailed routing and locked. Each ``sg13g2_decap_8``
holds 35.5 fF and each ``sg13g2_decap_4`` 17.9 fF between the rails at 1.2 V and
the typical corner. The four slice copies hold four times the slice figure. The
decaps and spares are in the hand-off netlists and GDS. The decaps have supply
pins only. The timing views leave them out, and their leakage is part of the
power figures.

Hand-off views
--------------

``make handoff`` collects the views of a level into ``build/handoff/NAME/``,
with ``NAME`` being ``kelpfish_lpm`` or ``lpm_slice``. The corners are
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``NAME.gds``
     - Layout. The top's GDS has the routed slices and the SRAM layouts merged in.
   * - ``NAME.lef``
     - Abstract for placement and routing
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - Timing views of mission mode, one per corner
   * - ``NAME_test_slow.lib``, ``NAME_test_typ.lib``, ``NAME_test_fast.lib``
     - Timing views of the test modes, one per corner
   * - ``NAME.v``
     - Final netlist. The top's netlist instantiates ``lpm_slice``.
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - Parasitics of the level's own nets, one per corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_capture.sdc``
     - Constraints of the three modes
   * - ``MANIFEST.txt``
     - List of the files of the folder

The constraints in ``sdc/`` find their reference register with
``at_mean_arrival``, a procedure that the sign-off command provides. The
hand-off copies are written back from the final database with that register
named, so a chip flow can read them without it.

Timing views by mode
~~~~~~~~~~~~~~~~~~~~

Each Liberty view is written in a session of its own, for one corner and one
mode, from the final database and the parasitics of that corner, and without the
driving cells of the constraints. The chip times mode ``func`` with the
mission-mode view and both test modes with the test-mode view.

.. list-table:: Liberty views by chip mode
   :header-rows: 1

   * - Chip mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - View
   * - ``func``
     - 0
     - 0
     - ``clk`` at 8 ns, ``ring_clk`` at 40 ns
     - ``NAME_<corner>.lib``
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 40 ns
     - ``NAME_test_<corner>.lib``
   * - ``capture``
     - 1
     - 0
     - ``clk`` at 40 ns
     - ``NAME_test_<corner>.lib``

The mission-mode view of the top is written with ``test_mode`` held at 0, so the
ring pins are timed on ``ring_clk``, the resets through their synchronizers, and
``scan_out``, which then reads 0, has no arc. ``scan_en`` is left free, so the
scan paths are in the view as well. The exceptions between ``clk`` and
``ring_clk`` use ``-to`` and are left out of the view, which makes it tighter
than the block.

The test-mode view of the top is written from the capture constraints, with
``clk`` at 40 ns (25 MHz) and no case analysis at all. These constraints define
no ``ring_clk``, so the clock mux can only pass ``clk`` to the ring domain, as it
does with ``test_mode`` at 1, and the ring pins are timed on ``clk``. Because
``scan_en`` is free, the view holds the shift paths into the scan inputs, the
capture paths into the data inputs, and setup and hold checks of ``scan_en``
itself. Because ``test_mode`` is free, it keeps its arcs: setup and hold checks
against ``clk`` through the reset bypass, and an arc to every ``scan_out`` bit
through the output gates. ``rst_n`` and ``ring_rst_n`` have setup checks
alone, as capture bounds them (8.0 ns to any register, no hold check), which
also covers shift, where they are held high. ``ring_clk`` has no arc.

One test-mode view serves both test modes. ``scan_en`` changes between the last
shift edge and the capture edge while ``clk`` runs, so its setup and hold at the
block must be timed, and a view written with ``scan_en`` held at either value
has no arc on it. Shift and capture share the clock and every port budget, and
differ only in ``scan_en`` and, at the top, in the resets, which shift holds
high. The arcs that one mode does not
use (the capture paths in shift, the scan paths in capture) only add checks in
that mode, so the view is not optimistic in either, and the chip's test timing
needs one library set a corner. The chip may time shift and capture with
``scan_en`` held at 1 and 0, or in one run with ``scan_en`` free, which also
times the chip's ``scan_en`` tree against ``clk``.

``test_mode`` is static in every mode, so the chip holds it at 1 by case
analysis in its test modes, which removes its arcs. A chip that switches it with
``clk`` running must meet them as it would a synchronous input.

A test-mode view must never stand in for a mission-mode view. At the top its
``clk`` also clocks the ring domain, so its minimum period at the slow corner is
8.01 ns, the minimum period of ``ring_clk`` in the mission-mode view, against
6.41 ns for ``clk`` there (layouts of the build of 2a125d6).

In the slice ``test_mode`` only gates ``scan_out``, and there is no clock mux, so
both of its views are written without case analysis, the mission-mode view from
the ``func`` constraints and the test-mode view from the capture constraints.
The two hold the same arcs, and at the slow and fast corners their numbers agree
within 0.02 ps. The top's test-mode view is written on the slice's test-mode
view of the same corner.

``make handoff`` reads every view back against the netlist and the layout. Each
test-mode view must also hold a setup and a hold check against ``clk`` at every
bit of ``scan_in`` and at ``scan_en``, an arc from ``clk`` at every bit of
``scan_out``, and at least one arc at ``test_mode``.

8-port variant
--------------

The 8-port variant is delivered as the hard block ``kelpfish_lpm8``, with four
``lpm_slice8`` partitions. It has the ports, pins, port budgets, clocks, resets,
supply taps, test pins and scan chains of ``kelpfish_lpm`` on the same die of
3129.12 x 2233.98 um, so the chip integrates either product in the same place.
Its slices have two walk engines each and are 1113.6 um wide, and the end
strips are 436 um wide on each side. The hand-off views carry the product's
cell names (``kelpfish_lpm8``, ``lpm_slice8``), and software reads the product
from the ``ID`` register (0x4B4C5038 for the variant, 0x4B4C504D for the
24-port block). ``CONFIG`` resets to an occupancy threshold of 6.

The variant sustains one IPv4 lookup per 5.75 cycles and one IPv6 lookup per
11.5 cycles in each slice, at least 41.7 Mpps for the block, against a line
rate of 41.67 Mpps. While one slice runs BIST the other three carry at most
32.6 Mpps, so BIST on the variant is run at start-up or with the offered load
below that rate (Kelpfish-LPM interface, Slices).

The tables below are printed by ``make PRODUCT=8 integration-figures`` from the
release build and name it in their captions. The sections above, on resets,
table loading, BIST sequences, test and the timing views by mode, hold for the
variant unchanged.

.. list-table:: Outline of the final layout, build of 2a125d6
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3129.12 x 2233.98 um
   * - ``g_slice[0].u_slice``
     - lower left corner at (435.84, 1217.16) um, R0
   * - ``g_slice[1].u_slice``
     - lower left corner at (1579.44, 1217.16) um, MY
   * - ``g_slice[2].u_slice``
     - lower left corner at (435.84, 34.02) um, MX
   * - ``g_slice[3].u_slice``
     - lower left corner at (1579.44, 34.02) um, R180

.. list-table:: Signal pins by side, positions in um (y on the west and east edges, x on the south and north edges), build of 2a125d6
   :header-rows: 1

   * - Side
     - Port
     - Pins
     - Layers
     - Positions (um)
   * - west
     - ``hdr_data``
     - 640
     - Metal3
     - 252.42 to 2131.08, pitch 2.94
   * - west
     - ``hdr_port``
     - 5
     - Metal3
     - 2134.02 to 2145.78, pitch 2.94
   * - west
     - ``hdr_tag``
     - 16
     - Metal3
     - 2148.72 to 2192.82, pitch 2.94
   * - west
     - ``hdr_ready``
     - 1
     - Metal3
     - 2195.76
   * - west
     - ``hdr_valid``
     - 1
     - Metal3
     - 2198.70
   * - east
     - ``res_data``
     - 40
     - Metal3
     - 1024.38 to 1155.42, pitch 3.36
   * - east
     - ``res_tag``
     - 16
     - Metal3
     - 1158.78 to 1209.18, pitch 3.36
   * - east
     - ``res_ready``
     - 1
     - Metal3
     - 1212.54
   * - east
     - ``res_valid``
     - 1
     - Metal3
     - 1215.90
   * - south
     - ``scan_out``
     - 12
     - Metal2, Metal4
     - 1557.12 to 1572.48, pitch 0.48
   * - south
     - ``scan_in``
     - 12
     - Metal2, Metal4
     - 1558.56 to 1571.04, pitch 0.48
   * - south
     - ``ring_out_data``
     - 16
     - Metal2, Metal4
     - 1560.00 to 1569.60, pitch 0.48
   * - south
     - ``ring_in_data``
     - 16
     - Metal2, Metal4
     - 1561.92 to 1567.20, pitch 0.48
   * - south
     - ``ring_in_sof``
     - 1
     - Metal4
     - 1563.84
   * - south
     - ``ring_in_valid``
     - 1
     - Metal2
     - 1563.84
   * - south
     - ``ring_clk``
     - 1
     - Metal2
     - 1564.32
   * - south
     - ``ring_rst_n``
     - 1
     - Metal4
     - 1564.32
   * - south
     - ``clk``
     - 1
     - Metal2
     - 1564.80
   * - south
     - ``rst_n``
     - 1
     - Metal4
     - 1564.80
   * - south
     - ``scan_en``
     - 1
     - Metal4
     - 1565.28
   * - south
     - ``test_mode``
     - 1
     - Metal2
     - 1565.28
   * - south
     - ``ring_out_sof``
     - 1
     - Metal4
     - 1567.68
   * - south
     - ``ring_out_valid``
     - 1
     - Metal2
     - 1567.68

.. list-table:: Port budgets and worst slack in mode func, from the sign-off timing of the top, build of 2a125d6
   :header-rows: 1

   * - Port
     - Direction
     - Outside the block
     - Setup slack (ns)
     - Hold slack (ns)
     - Ports with a path
   * - ``hdr_data``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 2.756 (slow)
     - 0.141 (fast)
     - 416 of 640
   * - ``hdr_port``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 2.736 (slow)
     - 0.136 (fast)
     - 5 of 5
   * - ``hdr_tag``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 2.632 (slow)
     - 0.143 (fast)
     - 16 of 16
   * - ``hdr_valid``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 1.673 (slow)
     - 0.240 (fast)
     - 1 of 1
   * - ``res_ready``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 1.874 (slow)
     - 0.174 (fast)
     - 1 of 1
   * - ``ring_in_data``
     - input
     - input delay 0.0 to 18.0 ns on ring_clk
     - 19.735 (slow)
     - 0.191 (fast)
     - 16 of 16
   * - ``ring_in_sof``
     - input
     - input delay 0.0 to 18.0 ns on ring_clk
     - 20.277 (slow)
     - 0.296 (fast)
     - 1 of 1
   * - ``ring_in_valid``
     - input
     - input delay 0.0 to 18.0 ns on ring_clk
     - 20.449 (slow)
     - 0.236 (fast)
     - 1 of 1
   * - ``ring_rst_n``
     - input
     - at most 8.0 ns to any register
     - 6.333 (slow)
     - no hold check
     - 1 of 1
   * - ``rst_n``
     - input
     - at most 8.0 ns to any register
     - 6.392 (slow)
     - no hold check
     - 1 of 1
   * - ``scan_en``
     - input
     - held at 0
     -
     -
     -
   * - ``scan_in``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 2.259 (slow)
     - 0.185 (fast)
     - 12 of 12
   * - ``test_mode``
     - input
     - held at 0
     -
     -
     -
   * - ``hdr_ready``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 2.558 (slow)
     - 0.339 (fast)
     - 1 of 1
   * - ``res_data``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 2.321 (slow)
     - 0.270 (fast)
     - 40 of 40
   * - ``res_tag``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 2.487 (slow)
     - 0.339 (fast)
     - 16 of 16
   * - ``res_valid``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 2.619 (slow)
     - 0.316 (fast)
     - 1 of 1
   * - ``ring_out_data``
     - output
     - output delay 0.0 to 18.0 ns on ring_clk
     - 19.385 (slow)
     - 0.334 (fast)
     - 16 of 16
   * - ``ring_out_sof``
     - output
     - output delay 0.0 to 18.0 ns on ring_clk
     - 20.310 (slow)
     - 0.390 (fast)
     - 1 of 1
   * - ``ring_out_valid``
     - output
     - output delay 0.0 to 18.0 ns on ring_clk
     - 20.486 (slow)
     - 0.340 (fast)
     - 1 of 1
   * - ``scan_out``
     - output
     - constant in this mode
     -
     -
     -

.. list-table:: Port budgets and worst slack in mode shift, from the sign-off timing of the top, build of 2a125d6
   :header-rows: 1

   * - Port
     - Direction
     - Outside the block
     - Setup slack (ns)
     - Hold slack (ns)
     - Ports with a path
   * - ``hdr_data``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.753 (slow)
     - 0.141 (fast)
     - 416 of 640
   * - ``hdr_port``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.732 (slow)
     - 0.135 (fast)
     - 5 of 5
   * - ``hdr_tag``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.629 (slow)
     - 0.143 (fast)
     - 16 of 16
   * - ``hdr_valid``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 33.670 (slow)
     - 0.239 (fast)
     - 1 of 1
   * - ``res_ready``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 33.871 (slow)
     - 0.174 (fast)
     - 1 of 1
   * - ``ring_clk``
     - input
     - no constraint in this mode
     -
     -
     -
   * - ``ring_in_data``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 19.613 (slow)
     - 0.136 (fast)
     - 16 of 16
   * - ``ring_in_sof``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 20.156 (slow)
     - 0.241 (fast)
     - 1 of 1
   * - ``ring_in_valid``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 20.327 (slow)
     - 0.181 (fast)
     - 1 of 1
   * - ``ring_rst_n``
     - input
     - held at 1
     -
     -
     -
   * - ``rst_n``
     - input
     - held at 1
     -
     -
     -
   * - ``scan_en``
     - input
     - held at 1
     -
     -
     -
   * - ``scan_in``
     - input
     - input delay 0.0 to 10.0 ns on clk
     - 27.456 (slow)
     - 0.185 (fast)
     - 12 of 12
   * - ``test_mode``
     - input
     - held at 1
     -
     -
     -
   * - ``hdr_ready``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.561 (slow)
     - 0.339 (fast)
     - 1 of 1
   * - ``res_data``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.324 (slow)
     - 0.270 (fast)
     - 40 of 40
   * - ``res_tag``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.490 (slow)
     - 0.339 (fast)
     - 16 of 16
   * - ``res_valid``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.622 (slow)
     - 0.316 (fast)
     - 1 of 1
   * - ``ring_out_data``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 19.363 (slow)
     - 0.331 (fast)
     - 16 of 16
   * - ``ring_out_sof``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 20.289 (slow)
     - 0.387 (fast)
     - 1 of 1
   * - ``ring_out_valid``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 20.465 (slow)
     - 0.337 (fast)
     - 1 of 1
   * - ``scan_out``
     - output
     - output delay 0.0 to 10.0 ns on clk
     - 26.928 (slow)
     - 0.373 (fast)
     - 12 of 12

.. list-table:: Port budgets and worst slack in mode capture, from the sign-off timing of the top, build of 2a125d6
   :header-rows: 1

   * - Port
     - Direction
     - Outside the block
     - Setup slack (ns)
     - Hold slack (ns)
     - Ports with a path
   * - ``hdr_data``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.754 (slow)
     - 0.141 (fast)
     - 416 of 640
   * - ``hdr_port``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.733 (slow)
     - 0.135 (fast)
     - 5 of 5
   * - ``hdr_tag``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 34.629 (slow)
     - 0.143 (fast)
     - 16 of 16
   * - ``hdr_valid``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 33.670 (slow)
     - 0.239 (fast)
     - 1 of 1
   * - ``res_ready``
     - input
     - input delay 0.0 to 3.2 ns on clk
     - 33.872 (slow)
     - 0.174 (fast)
     - 1 of 1
   * - ``ring_clk``
     - input
     - no constraint in this mode
     -
     -
     -
   * - ``ring_in_data``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 19.613 (slow)
     - 0.136 (fast)
     - 16 of 16
   * - ``ring_in_sof``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 20.156 (slow)
     - 0.240 (fast)
     - 1 of 1
   * - ``ring_in_valid``
     - input
     - input delay 0.0 to 18.0 ns on clk
     - 20.328 (slow)
     - 0.181 (fast)
     - 1 of 1
   * - ``ring_rst_n``
     - input
     - at most 8.0 ns to any register
     - 4.067 (slow)
     - no hold check
     - 1 of 1
   * - ``rst_n``
     - input
     - at most 8.0 ns to any register
     - 2.550 (slow)
     - no hold check
     - 1 of 1
   * - ``scan_en``
     - input
     - held at 0
     -
     -
     -
   * - ``scan_in``
     - input
     - input delay 0.0 to 10.0 ns on clk
     - 27.457 (slow)
     - 0.185 (fast)
     - 12 of 12
   * - ``test_mode``
     - input
     - held at 1
     -
     -
     -
   * - ``hdr_ready``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.561 (slow)
     - 0.339 (fast)
     - 1 of 1
   * - ``res_data``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.324 (slow)
     - 0.271 (fast)
     - 40 of 40
   * - ``res_tag``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.490 (slow)
     - 0.339 (fast)
     - 16 of 16
   * - ``res_valid``
     - output
     - output delay 0.0 to 4.0 ns on clk
     - 34.621 (slow)
     - 0.316 (fast)
     - 1 of 1
   * - ``ring_out_data``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 19.362 (slow)
     - 0.332 (fast)
     - 16 of 16
   * - ``ring_out_sof``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 20.288 (slow)
     - 0.387 (fast)
     - 1 of 1
   * - ``ring_out_valid``
     - output
     - output delay 0.0 to 18.0 ns on clk
     - 20.464 (slow)
     - 0.338 (fast)
     - 1 of 1
   * - ``scan_out``
     - output
     - output delay 0.0 to 10.0 ns on clk
     - 26.927 (slow)
     - 0.373 (fast)
     - 12 of 12

.. list-table:: Clock arrival that the port delays count from (register nearest the mean arrival), build of 2a125d6
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Register
     - Arrival (ns)
   * - func
     - slow
     - clk
     - ``u_hdr_in.u_skid.skid_data[77]$_DFFE_PP_/CLK``
     - 3.032
   * - func
     - slow
     - ring_clk
     - ``u_ring_cdc.u_read_sync.first[3]$_DFF_PP0_/CLK``
     - 1.623
   * - func
     - fast
     - clk
     - ``u_hdr_in.u_skid.skid_data[313]$_DFFE_PP_/CLK``
     - 1.250
   * - func
     - fast
     - ring_clk
     - ``u_ring_cdc.entry[206]$_DFFE_PP_/CLK``
     - 0.669
   * - shift
     - slow
     - clk
     - ``u_hdr_in.u_skid.skid_data[504]$_DFFE_PP_/CLK``
     - 3.035
   * - shift
     - fast
     - clk
     - ``u_ring_node.ring_out_data[13]$_DFF_PP0_/CLK``
     - 1.250
   * - capture
     - slow
     - clk
     - ``u_hdr_in.u_skid.skid_data[420]$_DFFE_PP_/CLK``
     - 3.034
   * - capture
     - fast
     - clk
     - ``u_ring_node.status[36]$_DFFE_PP0P_/CLK``
     - 1.250

.. list-table:: Insertion delay of clk from its pin, earliest early arrival to latest late arrival, and skew of the late arrivals over every sink, build of 2a125d6
   :header-rows: 1

   * - Mode
     - Corner
     - Flip-flops (ns)
     - SRAM clock pins (ns)
     - Skew (ns)
     - Sinks
   * - func
     - slow
     - 2.626 to 3.562
     - 2.607 to 3.061
     - 0.681
     - 16643
   * - func
     - fast
     - 1.055 to 1.468
     - 1.042 to 1.228
     - 0.316
     - 16643
   * - shift
     - slow
     - 2.626 to 3.562
     - 2.607 to 3.061
     - 0.681
     - 17200
   * - shift
     - fast
     - 1.055 to 1.468
     - 1.042 to 1.228
     - 0.316
     - 17200
   * - capture
     - slow
     - 2.626 to 3.562
     - 2.607 to 3.061
     - 0.681
     - 17200
   * - capture
     - fast
     - 1.055 to 1.468
     - 1.042 to 1.228
     - 0.316
     - 17200

.. list-table:: Insertion delay of the ring domain, earliest early arrival to latest late arrival, build of 2a125d6
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Flip-flops
     - Arrivals (ns)
   * - func
     - slow
     - ``ring_clk``
     - 557
     - 1.495 to 1.766
   * - func
     - fast
     - ``ring_clk``
     - 557
     - 0.619 to 0.720
   * - shift
     - slow
     - ``clk`` through the ring clock mux
     - 557
     - 2.856 to 3.271
   * - shift
     - fast
     - ``clk`` through the ring clock mux
     - 557
     - 1.167 to 1.327
   * - capture
     - slow
     - ``clk`` through the ring clock mux
     - 557
     - 2.856 to 3.271
   * - capture
     - fast
     - ``clk`` through the ring clock mux
     - 557
     - 1.167 to 1.327

.. list-table:: Supply taps, build of 2a125d6
   :header-rows: 1

   * - Rail
     - Edge
     - Layer
     - Taps
     - Centres, x (um)
     - Width (um)
     - Extent, y (um)
   * - VDD
     - south
     - TopMetal2
     - 5
     - 312.91, 938.74, 1564.56, 2190.38, 2816.21
     - 8.00
     - 0.00 to 8.00
   * - VDD
     - north
     - TopMetal2
     - 5
     - 312.91, 938.74, 1564.56, 2190.38, 2816.21
     - 8.00
     - 2225.98 to 2233.98
   * - VSS
     - south
     - TopMetal2
     - 5
     - 312.91, 938.74, 1564.56, 2190.38, 2816.21
     - 8.00
     - 13.00 to 21.00
   * - VSS
     - north
     - TopMetal2
     - 5
     - 312.91, 938.74, 1564.56, 2190.38, 2816.21
     - 8.00
     - 2212.98 to 2220.98

.. list-table:: Load of the drop analysis at full load, typical corner, build of 2a125d6
   :header-rows: 1

   * - Part
     - Power (mW)
     - Of which SRAMs (mW)
   * - own cells of the top
     - 12.39
     -
   * - ``g_slice[0].u_slice``
     - 9.25
     - 2.10
   * - ``g_slice[1].u_slice``
     - 7.44
     - 1.34
   * - ``g_slice[2].u_slice``
     - 3.66
     - 0.25
   * - ``g_slice[3].u_slice``
     - 0.41
     - 0.02
   * - Block
     - 33.15
     - 3.71

.. list-table:: Supply current of each rail at 1.20 V, build of 2a125d6
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
   * - Full load
     - 33.15
     - 27.6
   * - 1.25 times full load
     - 41.44
     - 34.5

.. list-table:: Static drop from the taps in mV, typical corner (limits 0.8% a level at full load, 2% flat at 1.25 times), build of 2a125d6
   :header-rows: 1

   * - Rail
     - Slice, busiest copy, full load
     - Top, full load
     - Flat, worst copy, full load
     - Flat, worst copy, 1.25 times
   * - VDD
     - 1.39 (0.116%) in ``g_slice[0].u_slice``
     - 2.91 (0.242%)
     - 2.92 (0.243%) in ``g_slice[0].u_slice``
     - 3.65 (0.304%)
   * - VSS
     - 3.44 (0.287%) in ``g_slice[0].u_slice``
     - 2.15 (0.179%)
     - 5.19 (0.433%) in ``g_slice[0].u_slice``
     - 6.49 (0.541%)

.. list-table:: Power at the typical corner from the final netlists and their parasitics, build of 2a125d6
   :header-rows: 1

   * - Run
     - Load
     - Standard cells (mW)
     - Against full load
     - Limit
     - SRAMs (mW)
   * - ``workload``
     - full
     - 29.44
     -
     -
     - 3.70
   * - ``quarter``
     - quarter
     - 10.39
     - 35.3%
     - at most 40%
     - 0.52
   * - ``idle``
     - idle
     - 2.32
     - 7.9%
     - at most 15%
     - 0.02

.. list-table:: Standard-cell power by block (mW), typical corner, build of 2a125d6
   :header-rows: 1

   * - Run
     - top
     - slice 0
     - slice 1
     - slice 2
     - slice 3
     - All
   * - ``workload``
     - 12.19
     - 7.24
     - 6.18
     - 3.44
     - 0.39
     - 29.44
   * - ``quarter``
     - 5.41
     - 4.59
     - 0.38
     - 0.01
     - 0.01
     - 10.39
   * - ``idle``
     - 2.28
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 2.32

.. list-table:: Scan chains, 12 chains and 1 lockup latches in all, build of 2a125d6
   :header-rows: 1

   * - Pins
     - Chain
     - Length (flip-flops)
     - Lockup latches
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``g_slice[0].u_slice`` chain 0
     - 1456
     - 0
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``g_slice[0].u_slice`` chain 1
     - 1457
     - 0
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``g_slice[1].u_slice`` chain 0
     - 1456
     - 0
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``g_slice[1].u_slice`` chain 1
     - 1457
     - 0
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``g_slice[2].u_slice`` chain 0
     - 1456
     - 0
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``g_slice[2].u_slice`` chain 1
     - 1457
     - 0
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``g_slice[3].u_slice`` chain 0
     - 1456
     - 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``g_slice[3].u_slice`` chain 1
     - 1457
     - 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - top chain 0
     - 1329
     - 0
   * - ``scan_in[9]``, ``scan_out[9]``
     - top chain 1
     - 1329
     - 0
   * - ``scan_in[10]``, ``scan_out[10]``
     - top chain 2
     - 1329
     - 0
   * - ``scan_in[11]``, ``scan_out[11]``
     - top chain 3
     - 1329
     - 1


The variant's drop maps, written by the drop check on the build of 2a125d6:

.. figure:: ../runs/kelpfish_lpm8-ir-VDD.png
   :width: 480

   ``VDD`` drop of ``kelpfish_lpm8`` at full load, build of 2a125d6

.. figure:: ../runs/kelpfish_lpm8-ir-VSS.png
   :width: 480

   ``VSS`` drop of ``kelpfish_lpm8`` at full load, build of 2a125d6

The variant's spares and decaps follow the same rules. Its slices have fewer
grid clusters over their narrower logic region and the same six channel
clusters.

.. list-table:: Spare cells by kind, build of 2a125d6
   :header-rows: 1

   * - Cell
     - ``lpm_slice8`` (each copy)
     - ``kelpfish_lpm8``
   * - ``sg13g2_a21oi_1``
     - 20
     - 18
   * - ``sg13g2_buf_1``
     - 20
     - 18
   * - ``sg13g2_buf_4``
     - 20
     - 18
   * - ``sg13g2_dlygate4sd3_1``
     - 24
     - 19
   * - ``sg13g2_inv_1``
     - 40
     - 37
   * - ``sg13g2_mux2_1``
     - 20
     - 19
   * - ``sg13g2_nand2_1``
     - 40
     - 37
   * - ``sg13g2_nor2_1``
     - 40
     - 37
   * - ``sg13g2_sdfrbp_1``
     - 40
     - 40
   * - ``sg13g2_xor2_1``
     - 20
     - 18
   * - All spares
     - 284
     - 261
   * - Tie cells (tiehi, tielo)
     - 100 (20, 80)
     - 94 (19, 75)

.. list-table:: Spare clusters and their centres in the level's own coordinates, build of 2a125d6
   :header-rows: 1

   * - Level
     - Cluster
     - Centre
   * - ``lpm_slice8``
     - 14 on the grid
     - x 870 to 1038 um, y 75 to 912 um
   * - ``lpm_slice8``
     - ``c0_end``
     - (21, 284) um
   * - ``lpm_slice8``
     - ``c0_middle``
     - (397, 284) um
   * - ``lpm_slice8``
     - ``c0_mouth``
     - (773, 284) um
   * - ``lpm_slice8``
     - ``c1_end``
     - (21, 748) um
   * - ``lpm_slice8``
     - ``c1_middle``
     - (398, 749) um
   * - ``lpm_slice8``
     - ``c1_mouth``
     - (774, 748) um
   * - ``kelpfish_lpm8``
     - 18 on the grid
     - x 106 to 2978 um, y 496 to 1736 um
   * - ``kelpfish_lpm8``
     - ``ring``
     - (841, 1086) um

.. list-table:: Decap cells, build of 2a125d6
   :header-rows: 1

   * - Level
     - Cells
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Capacitance (pF)
     - Target (pF)
   * - ``lpm_slice8``
     - 5224
     - 4346
     - 878
     - 170.0
     - 170
   * - ``kelpfish_lpm8``
     - 8183
     - 7586
     - 597
     - 280.0
     - 280


Status
------

Release 2.6 (commit 2a125d6) is the block that these notes describe, and it
is signed off for both products. All four levels give ``SIGNOFF PASS`` in the
sign-off command's record runs and release runs on the clean build of the
release, and the project's own checks pass on the same layouts (run record
Release 2.6). It buffers each clock pin of the top about 40 um inside the die
(section Port budgets), which brings the clock pins and the root buffers'
inputs within the clock-path limit, and lays out both tops again. The RTL, the
ports, pins and outline, the power grid outside the centre channel and the
slices, which are release 2.3's, are unchanged, and the 8-port top holds
280 pF of decaps instead of 270 pF. Release 2.5 (commit 43a795e), release 2.4
(commit 4c024c5) and release 2.3 (commit 37242e6) gave ``SIGNOFF PASS`` at
all four levels and missed own checks, among them the clock-path slew at both
tops' clock pins (Release 2.5, Release 2.4, Release 2.3). Release 2.5 also
mends a fault of the ring crossing, which after a ring reset alone could load
the commit count from a snapshot taken before the reset (section Resets).

Release 2.2 (commit 0c19666) is signed off for both products. It changes the
key kinds only (a solicitation of a multicast target is kind 1, Kelpfish-LPM
interface, Key kinds), as a metal-only change with spare cells on release
2.1's base layers at both tops, whose ports, pins, outline, cells, power grid
and timing views keep their form. The slices are release 2.1's. All four
levels give ``SIGNOFF PASS`` in the record and release runs on the clean build
of the release, both tops with the sign-off command's ``frozen`` check against
release 2.1's layout, and the project's own checks pass on the same layouts
(Release 2.2, Own checks 8).

Release 2.1 (commit 0661c9e) is signed off for both products, with spare
cells and decaps at all four levels. All four levels give ``SIGNOFF PASS`` in
the sign-off command's record runs and release runs on the clean build of the
release, and the project's own checks pass on the same layouts, the scan
capture check in its corrected form of commit 4145cf4 (Release 2.1, Own checks
7). Release 2.0 (commit 7aad17e) was signed off before it, without spares or
decaps (Release 2.0, Own checks 6). Release 1.1 (commit af88cc4) was signed off before it. Both levels give ``SIGNOFF PASS``
in the sign-off command's record runs and release runs on the clean build of
the release, and the project's own checks pass on the same layouts (Release
1.1, Own checks 5). Release 1.0 (commit dfc6d07) was signed off on the layouts
of the build of 71dc5db (Release 1.0, Own checks 4). The two releases have the
same logic. Release 1.1 has one lockup latch in place of 2,705, at least 0.1
ns of hold at every input port in the layout and the test-mode views.

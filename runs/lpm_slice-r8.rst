Slice R8 run: pin channels and SRAM input hold
==============================================

This run checks the two points of the review finding on the pin channels: that
the 80 um channels route without overflow, and how much delay the SRAM inputs
need for hold. It is the slice flow through global route with the current RTL
(23,157 cells after synthesis, 27,823 placed cells with scan flip-flops, tie
cells and repair buffers), a width of 1502.4 um, 61.8% utilization and the
power grid of run 4.

Channels
--------

Each channel is fenced for the cells of its two banks. The 128 bank read
registers of a pair are fixed in the two rows next to their DOUT pins, and the
byte-mask pins are tied by cells of their own inside the channel. 288 and 276
nets leave the two channels through their east ends, against 381 Metal3 and
Metal5 tracks across 80 um, so each mouth is about 75% full. The review had
estimated 231 wires and 61%. The count was not broken down further.

The router reported no congestion marker in the whole slice::

    grt: 0 congestion markers, 0 of them in the pin channels
    worst slack max 0.376
    tns max 0.000

The congestion map (lpm_slice-congestion.png) was drawn by OpenROAD, whose own
global router ran again on the DEF with the same layers and adjustments, and
also finished without congestion. Its heat map shows the SRAMs as full, since
Metal1 to Metal4 are blocked there, and the east half of each channel and its
mouth as the most used part of the slice.

SRAM input hold
---------------

The SRAM inputs were timed for hold with global-route parasitics and ideal
clocks. The write data comes from ``arbiter.sram_din`` registers in the logic
region. Pins at the east end of each channel, nearest the mouth, have the
shortest wire and fail first. At the slow corner 24 A_DIN and 4 A_BIST_DIN pins
fail, the latter driven by the BIST pattern logic inside the channel::

    fast corner
    memory[0].bank.sram.macro/A_DIN[63] (RM_IHPSG13_1P_512x64_c2_bm_bist)    0.388    0.235   -0.153 (VIOLATED)
    slow corner
    memory[0].bank.sram.macro/A_DIN[63] (RM_IHPSG13_1P_512x64_c2_bm_bist)    0.925    0.556   -0.369 (VIOLATED)
    memory[0].bank.sram.macro/A_DIN[62] (RM_IHPSG13_1P_512x64_c2_bm_bist)    0.937    0.627   -0.311 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst hold slack (ns)
     - Pins below 0
     - Pins below 0.10 ns
     - After repair (ns)
   * - fast
     - -0.153
     - 26
     - 84
     - +0.102
   * - slow
     - -0.369
     - 28
     - 53
     - +0.217

Of 1136 SRAM input pins, 608 are timed. The others are tied pins (byte masks
and DLY) and clock pins. Repair at a hold margin of 0.10 ns added 61
cells, 38 of them on the paths into SRAM inputs, and left no SRAM input below
the margin at either corner. The repair ran in the session only, after the
global-route database was saved.

Not checked
-----------

The clock tree is not built, so the skew between the SRAM clock pins and the
registers in the logic region is not in these figures, and the delay cell count
is an estimate. The slow corner needs more hold than the fast one (about
0.9 ns against 0.4 ns required at these pins), so both corners must be repaired. Detailed
routing was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placement WNS / TNS (slow)
     - +0.376 / 0.000 ns
   * - Global route WNS / TNS (slow)
     - +0.376 / 0.000 ns
   * - Router congestion markers
     - 0
   * - Cell area, utilization
     - 471,007 um2, 61.8%
   * - Flow time, synthesis to global route at 4 threads
     - 41 s

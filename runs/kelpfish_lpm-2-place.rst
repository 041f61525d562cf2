Top run 2: first placement against the slice views
==================================================

The top was synthesized with the slice's slow timing view and placed against
the slice's abstract, written from its final database (1449.6 x 982.8 um). The
floorplan follows from that outline: two slices and the 30 um channel side by
side, 100 um end strips, a spine of 200.34 um (the core height rounded up to
whole rows) and 34.02 um margins for the supply buses.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3129.12 x 2233.98 um, 1.401:1
   * - Cells after synthesis
     - 20,504, of which 5,216 registers
   * - Cell area placed
     - 502,856 um2, 52.6% of the top's rows
   * - Scan chains
     - 1304, 1304, 1304 and 1305 flops, 3 lockup latches
   * - WNS and TNS at slow, placed
     - +1.632 ns, 0.000 ns
   * - Run time
     - synthesis 4 s, floorplan 1 s, scan swap under 1 s, grid under 1 s, placement 19 s

Worst paths of each group (func mode, slow corner, estimated wires)::

    clk           scan_lockup_1_0 -> u_clock_reset.u_core_reset.first          1.632
    clk           u_collect.g_slice_buffer[2].u_buffer.count[1] -> u_collect.u_output.out_data[6]  1.660
    to slices     -> g_slice[0].u_slice/rst_n                                 2.202
    from slices   -> u_clock_reset.hold_count[22]                             2.886
    path delay    u_ring_cdc.entry[33] -> u_update.upd_data[12]               3.422
    asynchronous  u_clock_reset.u_core_reset.second -> u_hdr_in.u_skid.out_valid  3.569
    ring_clk      ring_in_sof -> u_ring_node.beat_sof                        18.513

The worst path of ``clk`` is a scan path from a lockup latch. The scan data pin
keeps its setup check with ``scan_en`` held at 0, because the cell's check is
not conditioned on the enable in the timer. It is met with half a cycle, so no
exception was written for it. The longest functional paths end at the result
registers of the collector. The reset trees are repeated by the repair step
over up to 20 buffers and the reset into the slices still has 2.2 ns.

The early sign-off run on this layout passed lock, exceptions and constrained,
and failed sdc on the ports that have a delay in shift and capture, and on
``scan_in`` and ``scan_out``, because the locked limits give budgets for the
functional ports in func mode only. With ``[[timing.port]]`` entries for those
ports and modes added to a scratch copy of the sign-off configuration, the
same run gave SIGNOFF PARTIAL with sdc passing 30 of 30 items.

Not checked
-----------

Clock tree, hold at the fast corner, global routing and congestion. The IR
estimate is in run 1. The south pins reach the spine up the centre channel,
which holds no cells, so nets from them are buffered only in the spine.

Slice run 1: the bank read path
===============================

The first placements of the slice missed the bank read path, which has the
least margin in the block. The SRAM clock-to-output at the slow corner is about
6.75 ns with its load, so the wire from each DOUT pin and the setup of its bank
read register must fit in the rest of the 8.0 ns period.

These runs used an intermediate RTL (25,354 cells after synthesis, A_ADDR still
combinational from the arbiter) and a width of 1339.2 um. All figures are for
placement at the slow corner with ideal clocks.

Causes and fixes
----------------

The read registers were first left to the placer, which spread them along the
channel away from their pins. They were then fixed in the two rows next to
their own DOUT pins. This made matters worse, because the buffers that repair
added on the 64-bit read enable joined no group and were legalized out of the
fenced channel, up to 811 um away::

    memory[1].bank.read_issued$_DFF_PN0_/Q  ... 40 inverters ... read_data[0]$_DFFE_PP_/D
    14.620 data arrival time    -7.361 slack (VIOLATED)

Cells that repair places inside a channel now join that channel's group before
legalization, and setup repair runs at placement.

The remaining miss came from the SRAM view. Its A_DOUT pins have a
max_capacitance of 6.4e-14 in a library whose unit is 1 pF, a limit that no load
meets, so repair put a buffer on every DOUT pin::

    6.765   6.765 ^ memory[2].bank.sram.macro/A_DOUT[12]
    0.467   7.232 ^ rebuffer7362/X (sg13g2_buf_1)
    ...     -0.644 slack (VIOLATED)

The flow now reads a run-time copy of the SRAM views under build/ with a limit
of 0.064 pF, the value that the number means.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - Read registers placed freely
     - -0.903
     - -54.0
     - arbiter.slot_first[2] to A_ADDR[0] of bank 1 (RTL)
   * - Read registers fixed at DOUT
     - -7.361
     - -190.4
     - read enable through repair buffers outside the channel
   * - Repair cells join the channel groups
     - -2.165
     - -83.9
     - read enable
   * - Scan inserted, setup repair at placement
     - -0.644
     - -71.6
     - A_DOUT[12] of bank 2 through a repair buffer
   * - Corrected A_DOUT limit
     - -0.131
     - -0.8
     - read path

The path from arbiter.slot_first[2] to A_ADDR[0] of bank 1 ran through 72
cells and arrived at 9.15 ns. The RTL has changed since. It registers the SRAM
write data, and its longest address path, from engine[2].walk.state[1][0] to
A_ADDR[1] of bank 3, has 40 logic levels and meets at placement with 0.54 ns.

Not checked
-----------

The sign-off configuration reads the kit's SRAM views. Its electrical check
will flag the A_DOUT pins until they are listed as macro pins with the 64 fF
limit, or the configuration points at the corrected copy.

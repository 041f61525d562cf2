Slice run 2: bank cells in the pin channels
===========================================

Each pin channel is fenced for the cells of its two banks, which are found by
their instance path (memory[b].bank). With a flat synthesis only the registers
kept that path. The gates of the bank read enable and of the BIST compare were
named by synthesis alone (``_35778_``), fell outside the fence, and were placed
in the logic region. Each DOUT bit then crossed the channel mouth twice, out to
its enable gate and back to its read register::

    _14606_: IN memory[0].bank.read_data[8]$_DFFE_PP_/D @ (97, 206)
             OUT _35778_/Y @ (803, 190)

Synthesis now keeps the ``bank`` module in place, so every cell of a bank
carries its instance path, and the netlist is written flat with those paths.
Both runs use the current RTL and a width of 1502.4 um.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Nets leaving channel 0
     - Router congestion markers
     - WNS place / global route (ns)
     - TNS global route (ns)
     - Cell area (um2)
   * - Flat
     - 785
     - 3065 (813 in the channels)
     - -0.603 / -0.627
     - -22.2
     - 473,716
   * - ``bank`` kept in place
     - 286
     - 0
     - +0.382 / +0.362
     - 0.0
     - 469,315

The flat run's router reported::

    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill,
    up to 228% near (748.8, 288.0) um.

Most of its markers lay over the SRAMs, where nets that could not pass the
channel mouth were routed across blocked layers. The run with the kept module
routes without a marker.
